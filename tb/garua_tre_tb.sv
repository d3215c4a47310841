`timescale 1ns/1ps

// Self-checking top-level testbench of garua_tre, one run per +test=NAME
module garua_tre_tb;

  // Register addresses
  localparam logic [9:0] AddrId = 10'h000;
  localparam logic [9:0] AddrCtrl = 10'h001;
  localparam logic [9:0] AddrStatus = 10'h002;
  localparam logic [9:0] AddrHeldWindow = 10'h003;
  localparam logic [9:0] AddrWindows = 10'h004;
  localparam logic [9:0] AddrOverruns = 10'h005;
  localparam logic [9:0] AddrSlip = 10'h006;
  localparam logic [9:0] AddrBeats = 10'h007;
  localparam logic [9:0] AddrSliceTh = 10'h008;
  localparam logic [9:0] AddrDropLo = 10'h009;
  localparam logic [9:0] AddrDropHi = 10'h00A;
  localparam logic [9:0] AddrGains = 10'h00B;
  localparam logic [9:0] AddrPathSel = 10'h010;
  localparam logic [9:0] AddrPathAddr = 10'h011;
  localparam logic [9:0] AddrPathData = 10'h012;
  localparam logic [9:0] AddrUnused = 10'h00C;

  // CTRL bits
  localparam logic [15:0] CtrlRate = 16'h0001;
  localparam logic [15:0] CtrlHold = 16'h0002;
  localparam logic [15:0] CtrlFlush = 16'h0004;

  // Limits
  localparam realtime CoreResetNs = 60.0;
  localparam realtime CapResetNs = 120.0;
  localparam realtime RingResetNs = 160.0;
  localparam int WindowBudget = 1100;
  localparam int ResponseCycles = 64;
  localparam int Beats = 512;
  localparam int Rows = 515;
  localparam int Margin = 8;
  localparam int MaxWindows = 72;
  localparam int MaxBeats = MaxWindows * Rows;

  // Inputs change 1 ns after the clock edge, so no simulator can order them against the sampling edge.
  localparam realtime DriveDelay = 1.0;

  // Ports
  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic cap_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cap_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [127:0] cap_data = '0;
  logic cap_valid = 1'b0;
  wire det_clk;
  wire [127:0] det_data;
  wire [15:0] det_dropout;
  wire det_valid;
  wire det_last;
  logic det_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [55:0] scan_in = '0;
  wire [55:0] scan_out;

  garua_tre dut (
    .clk_fast       (clk_fast),
    .clk_slow       (clk_slow),
    .scan_clk       (scan_clk),
    .cap_clk        (cap_clk),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .det_clk        (det_clk),
    .det_data       (det_data),
    .det_dropout    (det_dropout),
    .det_valid      (det_valid),
    .det_last       (det_last),
    .det_ready      (det_ready),
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_rst_n     (core_rst_n),
    .cap_rst_n      (cap_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int seed = 1;
  realtime watchdog_us = 2000.0;
  realtime clock_tolerance_ns = 0.01;
  bit verbose = 1'b0;
  int switch_cycles = 8;
  int show_mismatches = 12;

  // Errors
  int errors = 0;
  int errors_printed = 0;

  function automatic void fail(string message);
    errors++;
    errors_printed++;
    if (errors_printed <= 28 + show_mismatches) $display("%0.3f ns BENCH ERROR %s", $realtime, message);
    if (errors_printed == 28 + show_mismatches) $display("further errors are counted, not printed");
  endfunction

  // Pseudo-random numbers, one stream for data and one for plans
  logic [31:0] junk_state = 32'h2545_f491;
  logic [31:0] plan_state = 32'h9e37_79b9;

  function automatic logic [31:0] junk_random();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  function automatic int plan_random(int low, int high);
    plan_state = plan_state ^ (plan_state << 13);
    plan_state = plan_state ^ (plan_state >> 17);
    plan_state = plan_state ^ (plan_state << 5);
    return low + int'(plan_state % (high - low + 1));
  endfunction

  function automatic logic [127:0] junk_beat();
    return {junk_random(), junk_random(), junk_random(), junk_random()};
  endfunction

  // Clocks
  realtime fast_half = 4.348;
  realtime slow_half = 6.519;
  realtime cap_half = 10.0;
  realtime ring_half = 20.0;
  realtime fast_edge = 0.0;
  realtime slow_edge = 0.0;
  realtime cap_edge = 0.0;
  realtime ring_edge = 0.0;
  realtime fast_rise = -1.0;
  realtime slow_rise = -1.0;
  realtime cap_rise = -1.0;
  realtime ring_rise = -1.0;
  longint ring_count = 0;

  // Each generator stamps the edge before it toggles, so every process woken by the edge sees the stamp.
  initial begin
    #1.1;
    forever begin
      fast_edge = $realtime;
      fast_rise = $realtime;
      clk_fast = 1'b1;
      #(fast_half);
      fast_edge = $realtime;
      clk_fast = 1'b0;
      #(fast_half);
    end
  end

  initial begin
    #2.3;
    forever begin
      slow_edge = $realtime;
      slow_rise = $realtime;
      clk_slow = 1'b1;
      #(slow_half);
      slow_edge = $realtime;
      clk_slow = 1'b0;
      #(slow_half);
    end
  end

  initial begin
    #3.7;
    forever begin
      cap_edge = $realtime;
      cap_rise = $realtime;
      cap_clk = 1'b1;
      #(cap_half);
      cap_edge = $realtime;
      cap_clk = 1'b0;
      #(cap_half);
    end
  end

  initial begin
    #5.9;
    forever begin
      ring_count++;
      ring_edge = $realtime;
      ring_rise = $realtime;
      ring_clk = 1'b1;
      #(ring_half);
      ring_edge = $realtime;
      ring_clk = 1'b0;
      #(ring_half);
    end
  end

  // Distance from a future time to the nearest edge of a free-running clock
  function automatic realtime edge_distance(realtime at, realtime last_edge, realtime half);
    realtime offset;
    offset = at - last_edge;
    offset = offset - half * $floor(offset / half);
    return (offset < half - offset) ? offset : half - offset;
  endfunction

  function automatic bit quiet(realtime at);
    return edge_distance(at, fast_edge, fast_half) > 0.7 && edge_distance(at, slow_edge, slow_half) > 0.7 &&
           edge_distance(at, cap_edge, cap_half) > 0.7 && edge_distance(at, ring_edge, ring_half) > 0.7;
  endfunction

  // Scenario data from the reference model
  typedef struct {
    string name;
    int cap_base;
    int cap_windows;
    int det_base;
    int det_windows;
    bit slow;
    logic [15:0] slice_th;
    logic [15:0] drop_lo;
    logic [15:0] drop_hi;
    logic [15:0] gains;
    int dropped;
  } scenario_t;

  // det.hex holds {last, dropout, data} for every beat sent by every replayed window, path.hex 515 rows a
  // window with bit 288 set on rows beyond the window's span, info.hex one word a window:
  // slip [7:0], capture window [19:8] (0xFFF for a flush window), forward steps N in the span [31:20],
  // steps not sent as beats [35:32], fresh [36], flush [37], symbols known [38], cut by a core reset [39],
  // first and last tape symbol of the reference track [63:40] and [87:64].
  logic [128:0] cap_mem [MaxWindows * Beats];
  logic [146:0] det_mem [MaxBeats];
  logic [289:0] path_mem [MaxWindows * Rows];
  logic [96:0] info_mem [MaxWindows];
  logic [16:0] cfg_mem [9];
  int det_start [MaxWindows];
  int det_scenario [MaxWindows];
  int scenarios_loaded = 0;
  int cap_loaded = 0;
  int det_loaded = 0;
  int beats_loaded = 0;

  // Bit 128, 146, 289 or 96 stays set where the file gave no line, which counts the windows.
  function automatic scenario_t load_scenario(string name);
    scenario_t s;
    string folder;
    int beats;
    folder = {cases_dir, "/", name, "/"};
    s.name = name;
    s.cap_base = cap_loaded;
    s.det_base = det_loaded;
    for (int i = cap_loaded * Beats; i < MaxWindows * Beats; i++) cap_mem[i][128] = 1'b1;
    for (int i = beats_loaded; i < MaxBeats; i++) det_mem[i][146] = 1'b1;
    for (int i = det_loaded * Rows; i < MaxWindows * Rows; i++) path_mem[i][289] = 1'b1;
    for (int i = det_loaded; i < MaxWindows; i++) info_mem[i][96] = 1'b1;
    for (int i = 0; i < 9; i++) cfg_mem[i] = 17'h10000;
    $readmemh({folder, "cfg.hex"}, cfg_mem);
    $readmemh({folder, "cap.hex"}, cap_mem, cap_loaded * Beats);
    $readmemh({folder, "det.hex"}, det_mem, beats_loaded);
    $readmemh({folder, "path.hex"}, path_mem, det_loaded * Rows);
    $readmemh({folder, "info.hex"}, info_mem, det_loaded);
    s.cap_windows = 0;
    while (s.cap_base + s.cap_windows < MaxWindows && !cap_mem[(s.cap_base + s.cap_windows) * Beats + Beats - 1][128])
      s.cap_windows++;
    s.det_windows = 0;
    while (s.det_base + s.det_windows < MaxWindows && !info_mem[s.det_base + s.det_windows][96])
      s.det_windows++;
    beats = beats_loaded;
    for (int d = 0; d < s.det_windows; d++) begin
      int n;
      n = sent_of(s.det_base + d);
      det_start[s.det_base + d] = beats;
      det_scenario[s.det_base + d] = scenarios_loaded;
      if (n < 1 || n > Rows || beats + n > MaxBeats)
        fail($sformatf("%s: replayed window %0d has %0d beats", name, d, n));
      else if (det_mem[beats + n - 1][146] || path_mem[(s.det_base + d) * Rows + Rows - 1][289])
        fail($sformatf("%s: det.hex or path.hex is shorter than info.hex", name));
      else if (det_mem[beats + n - 1][144] !== 1'b1)
        fail($sformatf("%s: the last beat of replayed window %0d has no last flag", name, d));
      if (!is_flush(s.det_base + d) && info_mem[s.det_base + d][19:8] >= s.cap_windows)
        fail($sformatf("%s: replayed window %0d names a capture window not in cap.hex", name, d));
      beats += n;
    end
    if (beats < MaxBeats && !det_mem[beats][146])
      fail($sformatf("%s: det.hex holds more beats than info.hex gives", name));
    if (s.cap_windows == 0 || s.det_windows == 0 || cfg_mem[8][16])
      fail($sformatf("scenario %s could not be read from %s", name, folder));

    // cfg.hex: windows, rate, SLICE_TH, DROP_LO, DROP_HI, GAINS, replayed windows, dropped windows, flush windows
    s.slow = cfg_mem[1][0];
    s.slice_th = cfg_mem[2][15:0];
    s.drop_lo = cfg_mem[3][15:0];
    s.drop_hi = cfg_mem[4][15:0];
    s.gains = cfg_mem[5][15:0];
    s.dropped = int'(cfg_mem[7][15:0]);
    if (cfg_mem[0][15:0] != 16'(s.cap_windows) || cfg_mem[6][15:0] != 16'(s.det_windows))
      fail($sformatf("%s: cfg.hex gives %0d windows and %0d replayed, the files hold %0d and %0d", name,
                     cfg_mem[0][15:0], cfg_mem[6][15:0], s.cap_windows, s.det_windows));
    cap_loaded += s.cap_windows;
    det_loaded += s.det_windows;
    beats_loaded = beats;
    scenarios_loaded++;
    $display("scenario %s: %0d capture windows, %0d replayed", name, s.cap_windows, s.det_windows);
    return s;
  endfunction

  function automatic int beats_of(int det);
    return int'(info_mem[det][31:20]);
  endfunction

  function automatic int sent_of(int det);
    return int'(info_mem[det][31:20]) - int'(info_mem[det][35:32]);
  endfunction

  function automatic bit is_flush(int det);
    return info_mem[det][37];
  endfunction

  function automatic int capture_of(scenario_t s, int replayed);
    return is_flush(s.det_base + replayed) ? -1 : s.cap_base + int'(info_mem[s.det_base + replayed][19:8]);
  endfunction

  function automatic logic [15:0] slip_of(scenario_t s, int replayed);
    logic [7:0] slip;
    slip = info_mem[s.det_base + replayed][7:0];
    return {{8{slip[7]}}, slip};
  endfunction

  function automatic logic [15:0] scenario_beats(scenario_t s, int replayed);
    return 16'(beats_of(s.det_base + replayed));
  endfunction

  // The last replayed window of a scenario with the given beat count
  function automatic int window_with_beats(scenario_t s, int beats);
    int found;
    found = -1;
    for (int d = 0; d < s.det_windows; d++) if (beats_of(s.det_base + d) == beats) found = d;
    return found;
  endfunction

  // Capture sender
  typedef enum int {CapWindow, CapIdle} cap_kind_t;
  typedef struct {
    cap_kind_t kind;
    int source;
    int beats;
    int tag;
  } cap_item_t;

  cap_item_t cap_queue[$];
  cap_item_t cap_item;
  bit cap_busy = 1'b0;
  int cap_beat = 0;
  int cap_since_release = 0;
  int cap_driven_tag = -1;
  int cap_driven_beat = -1;
  int cap_taken_tag = -1;
  int cap_taken_beat = -1;
  int cap_tags = 0;
  int capture_tag [int];
  realtime cap_done_time [int];

  function automatic int queue_window(int source);
    cap_item_t item;
    item.kind = CapWindow;
    item.source = source;
    item.beats = Beats;
    item.tag = cap_tags;
    cap_tags++;
    cap_queue.push_back(item);
    if (source >= 0) capture_tag[source] = item.tag;
    return item.tag;
  endfunction

  function automatic void queue_idle(int cycles);
    cap_item_t item;
    item.kind = CapIdle;
    item.source = -1;
    item.beats = cycles;
    item.tag = -1;
    cap_queue.push_back(item);
  endfunction

  // Beats offered in reset or in the two cycles after its release carry random data and must be ignored.
  always @(posedge cap_clk) begin
    if (cap_rst_n && cap_driven_tag >= 0) begin
      cap_taken_tag = cap_driven_tag;
      cap_taken_beat = cap_driven_beat;
      if (cap_driven_beat == Beats - 1) cap_done_time[cap_driven_tag] = $realtime;
    end
    cap_driven_tag = -1;
    cap_driven_beat = -1;

    if (!cap_rst_n) begin
      cap_since_release = 0;
      cap_busy = 1'b0;
    end else if (cap_since_release < 2) begin
      cap_since_release++;
    end

    if (!cap_rst_n || cap_since_release < 2) begin
      cap_valid <= #(DriveDelay) 1'b1;
      cap_data <= #(DriveDelay) junk_beat();
    end else begin
      if (!cap_busy && cap_queue.size() != 0) begin
        cap_item = cap_queue.pop_front();
        cap_busy = 1'b1;
        cap_beat = 0;
      end
      if (cap_busy && cap_item.kind == CapWindow) begin
        cap_valid <= #(DriveDelay) 1'b1;
        cap_data <= #(DriveDelay) (cap_item.source >= 0) ? cap_mem[cap_item.source * Beats + cap_beat][127:0] : junk_beat();
        cap_driven_tag = cap_item.tag;
        cap_driven_beat = cap_beat;
      end else begin
        cap_valid <= #(DriveDelay) 1'b0;
        cap_data <= #(DriveDelay) '0;
      end
      if (cap_busy) begin
        cap_beat++;
        if (cap_beat == cap_item.beats) cap_busy = 1'b0;
      end
    end
  end

  // Detector side. Outputs are read through clocking blocks, which sample them just before the edge.
  // First resets
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;
  always @(negedge core_rst_n) core_reset_seen = 1'b1;
  always @(negedge ring_rst_n) ring_reset_seen = 1'b1;

  clocking det_cb @(posedge det_clk);
    default input #1step;
    input det_valid, det_last, det_data, det_dropout, det_ready;
  endclocking

  typedef struct {
    int det;
    int source;
    int tag;
  } expect_t;

  typedef struct {
    int window;
    int beat;
    int length;
  } stall_t;

  expect_t expect_queue[$];
  int expect_default = -2;
  expect_t det_expect;
  stall_t stall_plan[$];
  bit det_open = 1'b0;
  int det_beat = 0;
  int det_since_release = 0;
  int windows_opened = 0;
  int windows_closed = 0;
  int windows_cut = 0;
  int windows_checked = 0;
  longint beats_taken = 0;
  int beat_mismatches = 0;
  int window_mismatches = 0;
  bit measure_cycles = 1'b0;
  realtime core_period = 8.696;
  int window_cycles_max = -1;
  bit order_check = 1'b0;
  bit first_window_reported = 1'b0;
  int stall_left = 0;
  bit first_hold = 1'b0;
  int first_hold_length = 0;
  bit held_offer = 1'b0;
  logic [144:0] held_value;
  logic [127:0] window_data [Rows];

  // Tape order: the last symbol of the reference track sent so far, and the model window that sent it
  bit order_known = 1'b0;
  int order_symbol = 0;
  int order_det = -1;
  int order_joins = 0;

  function automatic void expect_window(int det, int source);
    expect_t e;
    e.det = det;
    e.source = source;
    e.tag = (source >= 0 && capture_tag.exists(source)) ? capture_tag[source] : -1;
    expect_queue.push_back(e);
  endfunction

  function automatic void expect_scenario(scenario_t s, int first, int count);
    for (int d = first; d < first + count; d++) expect_window(s.det_base + d, capture_of(s, d));
  endfunction

  function automatic string track_list(logic [144:0] got, logic [144:0] want);
    string text;
    text = "";
    for (int k = 0; k < 16; k++)
      if (got[8 * k +: 8] !== want[8 * k +: 8] || got[128 + k] !== want[128 + k])
        text = {text, $sformatf(" track %0d expected %02h/%0b got %02h/%0b", k, want[8 * k +: 8], want[128 + k],
                                got[8 * k +: 8], got[128 + k])};
    if (got[144] !== want[144]) text = {text, $sformatf(" det_last expected %0b got %0b", want[144], got[144])};
    return text;
  endfunction

  // Beat b of a window of N steps carries buffer address N - 1 - b - Margin, so the reversed capture
  // correlates with it and the forward one does not.
  function automatic void check_order(expect_t e, int beats);
    int steps;
    real best_reverse;
    real best_forward;
    steps = beats_of(e.det);
    best_reverse = -1.0;
    best_forward = -1.0;
    for (int shift = -4; shift <= 4; shift++) begin
      real cross_reverse;
      real cross_forward;
      real power_y;
      real power_reverse;
      real power_forward;
      cross_reverse = 0.0;
      cross_forward = 0.0;
      power_y = 0.0;
      power_reverse = 0.0;
      power_forward = 0.0;
      for (int b = 0; b < beats; b++) begin
        int reverse_index;
        int forward_index;
        reverse_index = steps - 1 - b - Margin + shift;
        forward_index = b + shift;
        if (reverse_index < 0) reverse_index = 0;
        if (reverse_index > Beats - 1) reverse_index = Beats - 1;
        if (forward_index < 0) forward_index = 0;
        if (forward_index > Beats - 1) forward_index = Beats - 1;
        for (int k = 0; k < 16; k++) begin
          real y;
          real xr;
          real xf;
          y = real'($signed(window_data[b][8 * k +: 8]));
          xr = real'($signed(cap_mem[e.source * Beats + reverse_index][8 * k +: 8]));
          xf = real'($signed(cap_mem[e.source * Beats + forward_index][8 * k +: 8]));
          cross_reverse += y * xr;
          cross_forward += y * xf;
          power_y += y * y;
          power_reverse += xr * xr;
          power_forward += xf * xf;
        end
      end
      if (power_y > 0.0) begin
        if (cross_reverse / $sqrt(power_y * power_reverse) > best_reverse) best_reverse = cross_reverse / $sqrt(power_y * power_reverse);
        if (cross_forward / $sqrt(power_y * power_forward) > best_forward) best_forward = cross_forward / $sqrt(power_y * power_forward);
      end
    end
    if (verbose) $display("window %0d order: correlation %0.2f reversed, %0.2f forward", windows_closed - 1, best_reverse, best_forward);
    if (best_reverse < 0.5 || best_forward > 0.3)
      fail($sformatf("window %0d is not in reverse time: correlation %0.2f reversed, %0.2f forward", windows_closed, best_reverse, best_forward));
  endfunction

  // Every tape symbol once and in order. A window that continues the one before it must start at the
  // next symbol; a fresh one may skip symbols but never go back. A model window with a lower number, or
  // a window of another scenario, starts a new data set.
  function automatic void check_tape_order(int det, bit whole);
    logic [96:0] info;
    int first;
    int last;
    info = info_mem[det];
    first = int'($signed(info[63:40]));
    last = int'($signed(info[87:64]));
    if (order_det < 0 || det <= order_det || det_scenario[det] != det_scenario[order_det] || !info[38]) begin
      order_known = info[38] && whole;
    end else if (order_known) begin
      if (!info[36] && first != order_symbol + 1)
        fail($sformatf("window %0d (model window %0d) starts at tape symbol %0d after symbol %0d", windows_closed,
                       det, first, order_symbol));
      else if (info[36] && first <= order_symbol)
        fail($sformatf("fresh window %0d (model window %0d) goes back to tape symbol %0d after symbol %0d",
                       windows_closed, det, first, order_symbol));
      order_joins++;
    end else begin
      order_known = whole;
    end
    order_symbol = last;
    order_det = det;
  endfunction

  function automatic void close_window(bit whole);
    det_open = 1'b0;
    if (det_expect.det >= 0) check_tape_order(det_expect.det, whole);
    if (det_expect.det >= 0 && info_mem[det_expect.det][39] && whole)
      fail($sformatf("window %0d (model window %0d) was to be cut by a core reset and was delivered whole",
                     windows_closed, det_expect.det));
  endfunction

  function automatic void take_beat();
    logic [144:0] got;
    logic [144:0] want;
    int beats;
    got = {det_cb.det_last, det_cb.det_dropout, det_cb.det_data};
    if (!det_open) begin
      if (expect_queue.size() != 0) begin
        det_expect = expect_queue.pop_front();
      end else begin
        if (expect_default == -2) fail("a window arrived that no capture explains");
        det_expect.det = expect_default;
        det_expect.source = -1;
        det_expect.tag = -1;
      end
      det_open = 1'b1;
      det_beat = 0;
      window_mismatches = 0;
      windows_opened++;
    end

    beats = (det_expect.det >= 0) ? sent_of(det_expect.det) : Rows;
    if (det_expect.det >= 0 && det_beat < beats) begin
      want = det_mem[det_start[det_expect.det] + det_beat][144:0];
      if (got !== want) begin
        beat_mismatches++;
        window_mismatches++;
        if (beat_mismatches <= show_mismatches)
          fail($sformatf("window %0d (model window %0d) beat %0d of %0d:%s", windows_opened - 1, det_expect.det,
                         det_beat, beats, track_list(got, want)));
        else
          errors++;
      end
    end else if (det_expect.det >= 0 && det_beat == beats) begin
      fail($sformatf("window %0d (model window %0d) goes on past its %0d beats without det_last", windows_opened - 1,
                     det_expect.det, beats));
    end else if (det_beat >= Rows) begin
      fail($sformatf("window %0d goes on past %0d beats without det_last", windows_opened - 1, Rows));
    end
    if (det_beat < Rows) window_data[det_beat] = det_cb.det_data;
    det_beat++;
    beats_taken++;

    if (det_cb.det_last === 1'b1) begin
      realtime elapsed;
      int cycles;
      close_window(1'b1);
      windows_closed++;
      if (det_expect.det >= 0) windows_checked++;
      if (window_mismatches != 0)
        $display("window %0d (model window %0d): %0d of %0d beats differ", windows_closed - 1, det_expect.det,
                 window_mismatches, det_beat);
      if (measure_cycles && det_expect.tag >= 0 && cap_done_time.exists(det_expect.tag)) begin
        elapsed = $realtime - cap_done_time[det_expect.tag];
        cycles = int'($floor(elapsed / core_period)) + 1;
        if (cycles > window_cycles_max) window_cycles_max = cycles;
        if (verbose) $display("window %0d: %0d core cycles from its last capture beat", windows_closed - 1, cycles);
      end
      if (order_check && det_expect.det >= 0 && det_expect.source >= 0 && det_beat <= Rows) check_order(det_expect, det_beat);
      if (!first_window_reported && det_expect.det >= 0) begin
        first_window_reported = 1'b1;
        if (beat_mismatches == 0)
          $display("first window after reset: all %0d beats match, the edge beats included", det_beat);
      end
    end
  endfunction

  // Before the first core reset the outputs carry the flops' power-up state,
  // which a gate-level run draws at random, so the detector side is judged
  // only from then on.

  always @(det_cb) begin
    if (!core_reset_seen) begin
    end else if (!core_rst_n) begin
      if (det_cb.det_valid) fail("det_valid high during core reset");
      if (det_open) begin
        windows_cut++;
        close_window(1'b0);
      end
      det_beat = 0;
      det_since_release = 0;
      held_offer = 1'b0;
    end else begin
      bit taken;
      if (det_since_release < 3) det_since_release++;
      if (det_cb.det_valid && det_since_release <= 2) fail("det_valid high in the two cycles after the core reset's release");
      if (det_cb.det_last === 1'b1 && det_cb.det_valid !== 1'b1) fail("det_last high without det_valid");

      // An offered beat holds until it transfers
      if (held_offer && (!det_cb.det_valid || {det_cb.det_last, det_cb.det_dropout, det_cb.det_data} !== held_value))
        fail("det_valid fell or det_data, det_dropout or det_last changed before the beat transferred");

      taken = det_cb.det_valid && det_cb.det_ready;
      if (taken) take_beat();
      held_offer = det_cb.det_valid && !det_cb.det_ready;
      held_value = {det_cb.det_last, det_cb.det_dropout, det_cb.det_data};

      // Stall plan
      if (taken && stall_plan.size() != 0 && stall_plan[0].window == windows_opened - 1 && stall_plan[0].beat == det_beat - 1) begin
        stall_left = stall_plan[0].length;
        void'(stall_plan.pop_front());
      end
      if (!det_open && stall_plan.size() != 0 && stall_plan[0].window == windows_opened && stall_plan[0].beat < 0) begin
        first_hold = 1'b1;
        first_hold_length = stall_plan[0].length;
        void'(stall_plan.pop_front());
      end
      while (stall_plan.size() != 0 && (stall_plan[0].window < windows_opened - (det_open ? 1 : 0) ||
             (det_open && stall_plan[0].window == windows_opened - 1 && stall_plan[0].beat < det_beat - 1))) begin
        fail($sformatf("stall at window %0d beat %0d was never reached", stall_plan[0].window, stall_plan[0].beat));
        void'(stall_plan.pop_front());
      end
      if (first_hold && det_cb.det_valid && !det_cb.det_ready) begin
        first_hold = 1'b0;
        stall_left = first_hold_length - 1;
      end
      if (first_hold || stall_left > 0) begin
        det_ready <= #(DriveDelay) 1'b0;
      end else begin
        det_ready <= #(DriveDelay) 1'b1;
      end
      if (stall_left > 0) stall_left--;
    end
  end

  always @(negedge core_rst_n) begin
    #0.5;
    if (det_valid !== 1'b0) fail("det_valid did not fall at once when core_rst_n was asserted");
  end

  // det_clk pulse widths and rate switches
  // The clock switch's enable flops have no reset and settle once the ring
  // reset has set the rate select, so pulses count from the first ring reset.
  wire clocks_settled = ring_reset_seen;
  realtime det_rise = -1.0;
  realtime det_fall = -1.0;
  realtime det_longest_low = 0.0;
  realtime min_pulse = 0.0;
  bit switch_armed = 1'b0;
  bit switch_report = 1'b1;
  bit det_rose_fast = 1'b0;
  bit det_rose_slow = 1'b0;
  bit switch_to_slow = 1'b0;
  realtime switch_select = -1.0;
  realtime switch_latency_max = 0.0;
  int switches_done = 0;

  always @(posedge det_clk) begin
    if (clocks_settled && det_fall >= 0.0 && $realtime - det_fall < min_pulse)
      fail($sformatf("det_clk low pulse of %0.3f ns", $realtime - det_fall));
    if (switch_armed && switch_select >= 0.0 && det_fall >= 0.0 && $realtime - det_fall > det_longest_low)
      det_longest_low = $realtime - det_fall;
    det_rise = $realtime;
    det_rose_fast = clk_fast && ($realtime - fast_rise) <= clock_tolerance_ns;
    det_rose_slow = clk_slow && ($realtime - slow_rise) <= clock_tolerance_ns;
    if (switch_armed && switch_select >= 0.0 && $realtime > switch_select) begin
      bit from_fast;
      bit from_slow;
      from_fast = ($realtime - fast_rise) <= clock_tolerance_ns;
      from_slow = ($realtime - slow_rise) <= clock_tolerance_ns;
      if ((switch_to_slow && from_slow && !from_fast) || (!switch_to_slow && from_fast && !from_slow)) begin
        realtime latency;
        latency = $realtime - switch_select;
        switch_armed = 1'b0;
        switches_done++;
        if (latency > switch_latency_max) switch_latency_max = latency;
        if (switch_report || verbose)
          $display("switch %0d to clk_%s: first new edge %0.3f ns after the select change, det_clk low for %0.3f ns",
                   switches_done, switch_to_slow ? "slow" : "fast", latency, det_longest_low);
        if (latency > switch_cycles * 2.0 * slow_half)
          fail($sformatf("switch %0d took %0.3f ns, over %0d clk_slow cycles", switches_done, latency, switch_cycles));
      end
    end
  end

  always @(negedge det_clk) begin
    if (clocks_settled && det_rise >= 0.0 && $realtime - det_rise < min_pulse)
      fail($sformatf("det_clk high pulse of %0.3f ns", $realtime - det_rise));
    det_fall = $realtime;
  end

  // A switch may lengthen det_clk's low time, but every high pulse must be a
  // whole high phase of one source clock, rising and falling with it. A
  // clipped or joined pulse can stay above the minimum width and still break
  // the detector's timing.
  function automatic string clock_name(bit fast, bit slow);
    if (fast && slow) return "clk_fast and clk_slow";
    if (fast) return "clk_fast";
    if (slow) return "clk_slow";
    return "no clock";
  endfunction

  always @(negedge det_clk) begin
    if (clocks_settled && min_pulse > 0.0 && det_rise >= 0.0) begin
      realtime width;
      bit fell_fast;
      bit fell_slow;
      width = $realtime - det_rise;
      fell_fast = !clk_fast && ($realtime - fast_edge) <= clock_tolerance_ns;
      fell_slow = !clk_slow && ($realtime - slow_edge) <= clock_tolerance_ns;
      if (!((width > fast_half - clock_tolerance_ns && width < fast_half + clock_tolerance_ns) ||
            (width > slow_half - clock_tolerance_ns && width < slow_half + clock_tolerance_ns)))
        fail($sformatf("det_clk high pulse of %0.3f ns is no whole clk_fast or clk_slow pulse", width));
      if (!((det_rose_fast && fell_fast) || (det_rose_slow && fell_slow)))
        fail($sformatf("det_clk high phase of %0.3f ns rises with %s and falls with %s", width,
                       clock_name(det_rose_fast, det_rose_slow), clock_name(fell_fast, fell_slow)));
    end
  end

  // Ring
  typedef struct {
    longint at;
    logic [15:0] word;
  } ring_word_t;

  ring_word_t ring_rx[$];
  semaphore ring_lock = new(1);
  realtime ring_data_time = -1.0;
  int ring_accesses = 0;
  longint ring_latency_max = 0;

  clocking ring_cb @(posedge ring_clk);
    default input #1step;
    input ring_out_valid, ring_out_data;
  endclocking

  // Words before the first ring reset come from the flops' power-up state,
  // which a gate-level run draws at random, so they are not collected.
  always @(ring_cb) begin
    if (ring_cb.ring_out_valid === 1'b1 && ring_reset_seen) begin
      ring_word_t w;
      w.at = ring_count;
      w.word = ring_cb.ring_out_data;
      ring_rx.push_back(w);
      if (!ring_rst_n) fail("ring_out_valid high during ring reset");
    end
  end

  task automatic ring_send(input logic [15:0] word, output longint taken_at);
    @(posedge ring_clk);
    ring_in_valid <= #(DriveDelay) 1'b1;
    ring_in_data <= #(DriveDelay) word;
    taken_at = ring_count + 1;
  endtask

  task automatic ring_quiet();
    @(posedge ring_clk);
    ring_in_valid <= #(DriveDelay) 1'b0;
    ring_in_data <= #(DriveDelay) '0;
  endtask

  task automatic ring_access(input bit write, input logic [9:0] address, input logic [15:0] value, output logic [15:0] result);
    logic [15:0] header;
    longint header_at;
    longint data_at;
    header = {write, 3'd0, 1'b0, 1'b0, address};
    ring_lock.get();
    if (ring_rx.size() != 0) begin
      fail($sformatf("%0d ring words arrived with no frame outstanding", ring_rx.size()));
      ring_rx.delete();
    end
    ring_send(header, header_at);
    ring_send(write ? value : 16'h0000, data_at);
    ring_quiet();
    ring_data_time = $realtime;
    while (ring_rx.size() < 2 && ring_count < data_at + ResponseCycles) @(negedge ring_clk);
    result = 16'h0000;
    if (ring_rx.size() < 2) begin
      fail($sformatf("no response to the ring %s of 0x%03h", write ? "write" : "read", address));
    end else begin
      if (ring_rx[0].word !== (header | 16'h0800))
        fail($sformatf("ring response header 0x%04h to request 0x%04h", ring_rx[0].word, header));
      if (ring_rx[1].at - data_at > ring_latency_max) ring_latency_max = ring_rx[1].at - data_at;
      result = ring_rx[1].word;
    end
    ring_accesses++;
    ring_rx.delete();
    ring_lock.put();
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [15:0] value);
    logic [15:0] result;
    ring_access(1'b1, address, value, result);
    if (result !== value) fail($sformatf("write of 0x%04h to 0x%03h answered 0x%04h", value, address, result));
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [15:0] value);
    ring_access(1'b0, address, 16'h0000, value);
  endtask

  task automatic check_register(input logic [9:0] address, input logic [15:0] want, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== want) fail($sformatf("%s reads 0x%04h, expected 0x%04h", what, value, want));
  endtask

  // A frame for another node, or one with the response bit set, must leave unchanged two cycles after each word.
  task automatic ring_pass_through(input logic [15:0] header, input logic [15:0] data, input int gap);
    longint header_at;
    longint data_at;
    ring_lock.get();
    ring_rx.delete();
    ring_send(header, header_at);
    repeat (gap) ring_quiet();
    ring_send(data, data_at);
    ring_quiet();
    while (ring_count < data_at + 8) @(negedge ring_clk);
    if (ring_rx.size() != 2) begin
      fail($sformatf("pass-through frame 0x%04h gave %0d words on ring_out", header, ring_rx.size()));
    end else begin
      if (ring_rx[0].word !== header || ring_rx[0].at != header_at + 2)
        fail($sformatf("pass-through header 0x%04h left as 0x%04h %0d cycles after it arrived", header, ring_rx[0].word,
                       ring_rx[0].at - header_at));
      if (ring_rx[1].word !== data || ring_rx[1].at != data_at + 2)
        fail($sformatf("pass-through data 0x%04h left as 0x%04h %0d cycles after it arrived", data, ring_rx[1].word,
                       ring_rx[1].at - data_at));
    end
    ring_rx.delete();
    ring_lock.put();
  endtask

  // Words during a ring reset and in the two cycles after its release must be ignored, so no answer may follow.
  task automatic ring_frame_over_release(input realtime release_time);
    bit header_next;
    ring_lock.get();
    ring_rx.delete();
    header_next = 1'b1;
    @(posedge ring_clk);
    while ($realtime + 2.0 * ring_half < release_time) begin
      ring_in_valid <= #(DriveDelay) 1'b1;
      ring_in_data <= #(DriveDelay) header_next ? 16'h0001 : 16'h0004;
      header_next = !header_next;
      @(posedge ring_clk);
    end
    ring_in_valid <= #(DriveDelay) 1'b1;
    ring_in_data <= #(DriveDelay) 16'h0001;
    @(posedge ring_clk);
    ring_in_data <= #(DriveDelay) 16'h0004;
    @(posedge ring_clk);
    ring_in_valid <= #(DriveDelay) 1'b0;
    ring_in_data <= #(DriveDelay) '0;
    repeat (ResponseCycles + 4) @(negedge ring_clk);
    if (ring_rx.size() != 0) fail("the ring answered a frame sent in reset or in the two cycles after release");
    ring_rx.delete();
    ring_lock.put();
  endtask

  // Resets
  function automatic realtime reset_start(realtime earliest, bit core, bit cap, bit ring);
    for (int step = 0; step < 8000; step++) begin
      realtime at;
      at = earliest + 0.05 * step;
      if (quiet(at) && (!core || quiet(at + CoreResetNs)) && (!cap || quiet(at + CapResetNs)) && (!ring || quiet(at + RingResetNs)))
        return at;
    end
    fail("no quiet time found for a reset release");
    return earliest;
  endfunction

  // Each reset is held for exactly its minimum length and released away from every clock edge.
  task automatic reset_pulse_at(input realtime earliest, input bit core, input bit cap, input bit ring);
    realtime start;
    start = reset_start(earliest > $realtime ? earliest : $realtime + 0.1, core, cap, ring);
    #(start - $realtime);
    if (core) core_rst_n = 1'b0;
    if (cap) cap_rst_n = 1'b0;
    if (ring) begin
      ring_rst_n = 1'b0;
      fork
        ring_frame_over_release(start + RingResetNs);
      join_none
    end
    if (core) begin
      #(start + CoreResetNs - $realtime);
      core_rst_n = 1'b1;
    end
    if (cap) begin
      #(start + CapResetNs - $realtime);
      cap_rst_n = 1'b1;
    end
    if (ring) begin
      #(start + RingResetNs - $realtime);
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic reset_pulse(input bit core, input bit cap, input bit ring);
    reset_pulse_at($realtime + 0.1, core, cap, ring);
  endtask

  // First time from which a reset of the given length both starts and ends away from every clock edge
  function automatic realtime quiet_start(realtime earliest, realtime length);
    for (int step = 0; step < 8000; step++) begin
      realtime at;
      at = earliest + 0.05 * step;
      if (quiet(at) && quiet(at + length)) return at;
    end
    fail("no quiet time found for a reset");
    return earliest;
  endfunction

  // Ring reset alone from a quiet time, held for the given length, with frames sent across its release
  task automatic ring_reset_for(input realtime earliest, input realtime length);
    realtime start;
    start = quiet_start(earliest > $realtime ? earliest : $realtime + 0.1, length);
    #(start - $realtime);
    ring_rst_n = 1'b0;
    fork
      ring_frame_over_release(start + length);
    join_none
    #(start + length - $realtime);
    ring_rst_n = 1'b1;
  endtask

  // The resets fall only after every clock has run for a few cycles. Held from time 0, they would leave the
  // synchronised resets inside at their two-state start value of 0 with no falling edge, and flops behind a
  // stopped clock gate would never be reset.
  task automatic power_on();
    realtime release_time;
    #150.0;
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200.0;
    release_time = reset_start($realtime, 1'b0, 1'b0, 1'b0);
    #(release_time - $realtime);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // Waiting
  task automatic wait_windows(input int count);
    realtime limit;
    limit = $realtime + (count - windows_closed + 2) * 3.0 * Beats * 2.0 * cap_half;
    while (windows_closed < count && $realtime < limit) #10.0;
    if (windows_closed < count)
      fail($sformatf("only %0d of %0d windows reached the detector", windows_closed, count));
  endtask

  // Returns at the falling edge after the beat was taken
  task automatic wait_taken(input int tag, input int beat);
    realtime limit;
    limit = $realtime + 4.0 * Beats * 2.0 * cap_half * (tag + 2);
    while (!(cap_taken_tag > tag || (cap_taken_tag == tag && cap_taken_beat >= beat)) && $realtime < limit) @(negedge cap_clk);
    if (cap_taken_tag < tag || (cap_taken_tag == tag && cap_taken_beat < beat))
      fail($sformatf("capture never reached beat %0d of window tag %0d", beat, tag));
  endtask

  function automatic void report_window_cycles(string figure);
    if (window_cycles_max < 0) begin
      fail("no window was measured for window_cycles");
    end else begin
      $display("FIGURE %s %0d", figure, window_cycles_max);
      if (window_cycles_max > WindowBudget)
        fail($sformatf("%s %0d exceeds %0d core cycles", figure, window_cycles_max, WindowBudget));
    end
  endfunction

  // Configuration registers
  task automatic write_config(input logic [7:0] slice_th, input logic [7:0] drop_lo, input logic [7:0] drop_hi,
                              input logic [15:0] gains);
    ring_write(AddrSliceTh, {8'h00, slice_th});
    ring_write(AddrDropLo, {8'h00, drop_lo});
    ring_write(AddrDropHi, {8'h00, drop_hi});
    ring_write(AddrGains, gains);
    check_register(AddrSliceTh, {8'h00, slice_th}, "SLICE_TH");
    check_register(AddrDropLo, {8'h00, drop_lo}, "DROP_LO");
    check_register(AddrDropHi, {8'h00, drop_hi}, "DROP_HI");
    check_register(AddrGains, gains, "GAINS");
  endtask

  task automatic apply_config(input scenario_t s, input bit always_write);
    if (always_write || s.slice_th != 16'd24 || s.drop_lo != 16'd10 || s.drop_hi != 16'd20 || s.gains != 16'h0540)
      write_config(s.slice_th[7:0], s.drop_lo[7:0], s.drop_hi[7:0], s.gains);
  endtask

  task automatic check_ring_reset_values();
    check_register(AddrId, 16'h7E51, "ID");
    check_register(AddrCtrl, 16'h0000, "CTRL after ring reset");
    check_register(AddrSliceTh, 16'd24, "SLICE_TH after ring reset");
    check_register(AddrDropLo, 16'd10, "DROP_LO after ring reset");
    check_register(AddrDropHi, 16'd20, "DROP_HI after ring reset");
    check_register(AddrGains, 16'h0540, "GAINS after ring reset");
    check_register(AddrPathSel, 16'h0000, "PATH_SEL after ring reset");
    check_register(AddrPathAddr, 16'h0000, "PATH_ADDR after ring reset");
  endtask

  // Scenario runs
  task automatic run_loaded(input scenario_t s, input int gap);
    power_on();
    apply_config(s, 1'b0);
    for (int w = 0; w < s.cap_windows; w++) begin
      if (gap > 0 && w > 0) queue_idle(gap);
      void'(queue_window(s.cap_base + w));
    end
    expect_scenario(s, 0, s.det_windows);
    wait_windows(s.det_windows);
    check_register(AddrWindows, 16'(s.det_windows), "WINDOWS");
    check_register(AddrOverruns, 16'(s.dropped), "OVERRUNS");
    check_register(AddrSlip, slip_of(s, s.det_windows - 1), "SLIP");
    // Idle, the bank not in use is the next window's, which holds the window before the last
    if (s.det_windows >= 2) check_register(AddrBeats, scenario_beats(s, s.det_windows - 2), "BEATS when idle");
  endtask

  task automatic run_scenario(input string name, input int gap);
    run_loaded(load_scenario(name), gap);
  endtask

  task automatic test_workload();
    measure_cycles = 1'b1;
    core_period = 2.0 * fast_half;
    order_check = 1'b1;
    run_scenario("workload", 0);
    check_register(AddrStatus, 16'h0000, "STATUS when idle");
    report_window_cycles("window_cycles");
  endtask

  task automatic test_speed_matched();
    scenario_t s;
    logic [15:0] status;
    cap_half = 15.015;
    s = load_scenario("speed_matched");
    if (!s.slow) fail("the speed_matched case is not at the slow rate");
    power_on();
    apply_config(s, 1'b0);
    ring_write(AddrCtrl, CtrlRate);
    for (int i = 0; i < 20; i++) begin
      ring_read(AddrStatus, status);
      if (status[0]) break;
    end
    if (!status[0]) fail("STATUS does not show clk_slow after RATE was set");
    measure_cycles = 1'b1;
    core_period = 2.0 * slow_half;
    for (int w = 0; w < s.cap_windows; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 0, s.det_windows);
    wait_windows(s.det_windows);
    check_register(AddrWindows, 16'(s.det_windows), "WINDOWS");
    check_register(AddrOverruns, 16'h0000, "OVERRUNS");
    check_register(AddrStatus, 16'h0001, "STATUS when idle on clk_slow");
    report_window_cycles("window_cycles_slow");

    // A ring reset alone returns the core to clk_fast
    reset_pulse(1'b0, 1'b0, 1'b1);
    #2000.0;
    check_register(AddrCtrl, 16'h0000, "CTRL after ring reset");
    check_register(AddrStatus, 16'h0000, "STATUS after ring reset");
    check_register(AddrWindows, 16'(s.det_windows), "WINDOWS after ring reset");

    // RATE writes reversed by ring resets, from a fresh core
    reset_pulse(1'b1, 1'b0, 1'b0);
    ring_reset_switch_windows();
  endtask

  function automatic void plan_stall(input int window, input int beat, input int length);
    stall_t st;
    st.window = window;
    st.beat = beat;
    st.length = length;
    stall_plan.push_back(st);
  endfunction

  task automatic test_backpressure();
    scenario_t s;
    int budget;
    int beat;
    int beats;
    s = load_scenario("workload");

    // Fixed offsets first, the window's last beats among them, then lengths 1 to 30, then random stalls.
    // A stall after beat N - 2 holds the det_last beat, and one after beat N - 1 the next window's first.
    plan_stall(0, -1, 7);
    beats = sent_of(s.det_base);
    for (int b = 0; b < beats; b++)
      if (b < 4 || b == 255 || b == 256 || b >= beats - 4) plan_stall(0, b, (b % 3) + 1);
    for (int length = 1; length <= 30; length++)
      plan_stall((length <= 15) ? 1 : 2, (length <= 15) ? 33 * length : 33 * (length - 15) + 7, length);
    beats = sent_of(s.det_base + 3);
    for (int b = 0; b + 3 < beats - 2; b += 8) plan_stall(3, b + 3, 1);
    plan_stall(3, beats - 2, 25);
    plan_stall(3, beats - 1, 30);
    for (int w = 4; w < 12; w++) begin
      budget = 360;
      beats = sent_of(s.det_base + w);
      if (plan_random(0, 1) == 1) begin
        plan_stall(w, -1, plan_random(1, 30));
        budget -= stall_plan[$].length;
      end
      beat = plan_random(0, 40);
      while (beat < beats && budget > 30) begin
        plan_stall(w, beat, plan_random(1, 30));
        budget -= stall_plan[$].length;
        beat += plan_random(1, 90);
      end
    end
    $display("backpressure: %0d stalls planned", stall_plan.size());
    run_loaded(s, 200);
    if (stall_plan.size() != 0) fail($sformatf("%0d planned stalls were not applied", stall_plan.size()));
  endtask

  // The velocity path's flop rows 512 to 514 read 0 after a core reset. The phase path's keep older
  // windows' words, like its macro rows, so they are not read here.
  task automatic check_rows_cleared();
    logic [15:0] value;
    for (int select = 16; select < 18; select++) begin
      ring_write(AddrPathSel, 16'(select));
      ring_write(AddrPathAddr, 16'(Beats));
      for (int row = Beats; row < Rows; row++) begin
        ring_read(AddrPathData, value);
        if (value !== 16'h0000) fail($sformatf("path %0d row %0d reads 0x%04h after a core reset", select, row, value));
      end
    end
  endtask

  // Steady speed offsets, each from a core reset: SLIP, WINDOWS and BEATS are read in every window. The
  // windows at -1/256 reach rows 512 and 513 in both banks. Early in each window those rows of the window
  // before are read, so each bank's flop rows must hold their own window, and the next core reset must
  // clear them.
  task automatic offset_windows(input string name);
    scenario_t s;
    logic [15:0] value;
    int base;
    s = load_scenario(name);
    base = windows_opened;
    reset_pulse(1'b1, 1'b0, 1'b0);
    check_rows_cleared();
    ring_write(AddrPathSel, 16'd0);
    for (int w = 0; w < s.cap_windows; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 0, s.det_windows);
    for (int d = 0; d < s.det_windows; d++) begin
      realtime limit;
      limit = $realtime + 40000.0;
      while (d > 0 && !(windows_closed > base + d || (windows_opened == base + d + 1 && det_beat >= 20)) && $realtime < limit) #10.0;
      if (d > 0) begin
        ring_write(AddrPathAddr, 16'(Beats));
        for (int row = Beats; row < Beats + 2; row++) begin
          logic [288:0] word;
          word = path_mem[(s.det_base + d - 1) * Rows + row][288:0];
          ring_read(AddrPathData, value);
          if (!word[288] && value !== word[15:0])
            fail($sformatf("%s: row %0d of window %0d reads 0x%04h during window %0d, model 0x%04h", name, row, d - 1,
                           value, d, word[15:0]));
        end
      end
      while (!(windows_closed > base + d || (windows_opened == base + d + 1 && det_beat >= 200)) && $realtime < limit) #10.0;
      ring_read(AddrSlip, value);
      if (value !== slip_of(s, d))
        fail($sformatf("%s: SLIP after forward pass %0d reads %0d, model %0d", name, d, $signed(value), $signed(slip_of(s, d))));
      ring_read(AddrWindows, value);
      if (value !== 16'(d + 1)) fail($sformatf("%s: WINDOWS during window %0d reads %0d", name, d, value));
      if (d > 0) begin
        ring_read(AddrBeats, value);
        if (value !== scenario_beats(s, d - 1))
          fail($sformatf("%s: BEATS during window %0d reads %0d, window %0d has %0d", name, d, value, d - 1,
                         scenario_beats(s, d - 1)));
      end
    end
    wait_windows(base + s.det_windows);
    check_register(AddrOverruns, 16'h0000, "OVERRUNS");
  endtask

  task automatic test_speed_offset();
    power_on();
    offset_windows("offset_plus");
    offset_windows("offset_minus");
    offset_windows("offset_zero");
    offset_windows("speed_offset");
    $display("speed_offset: %0d joins in tape order", order_joins);
  endtask

  task automatic test_config();
    scenario_t s;
    s = load_scenario("config");
    power_on();

    apply_config(s, 1'b1);
    check_register(AddrCtrl, 16'h0000, "CTRL");
    check_register(AddrPathSel, 16'h0000, "PATH_SEL");
    for (int w = 0; w < s.cap_windows; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 0, s.det_windows);
    wait_windows(s.det_windows);
    check_register(AddrSliceTh, s.slice_th, "SLICE_TH after traffic");
    check_register(AddrDropLo, s.drop_lo, "DROP_LO after traffic");
    check_register(AddrDropHi, s.drop_hi, "DROP_HI after traffic");
    check_register(AddrGains, s.gains, "GAINS after traffic");
    check_register(AddrWindows, 16'(s.det_windows), "WINDOWS");
    check_register(AddrOverruns, 16'h0000, "OVERRUNS");

    // A slow integrator at a speed offset lets tracks 0, 4, 8 and 12 start a window more than three samples
    // early, where the loop interpolator's first step reads the oldest tail sample.
    s = load_scenario("slow_integrator");
    reset_pulse(1'b1, 1'b0, 1'b0);
    apply_config(s, 1'b1);
    for (int w = 0; w < s.cap_windows; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 0, s.det_windows);
    wait_windows(windows_closed + s.det_windows);
    check_register(AddrGains, s.gains, "GAINS after the slow integrator windows");

    // Together with the reset value 24, the thresholds 0x47, 0x2E and 0x80 set every bit of SLICE_TH, so a bit
    // that does not reach one track's slicer changes that track's beats. 0x80 lies above every sample and turns
    // the slicer off.
    slice_windows("slice_high");
    slice_windows("slice_mid");
    slice_windows("slice_off");
    slice_windows("gains_high");

    // Ring resets during replays, from a fresh core
    reset_pulse(1'b1, 1'b0, 1'b0);
    ring_reset_config_windows();
  endtask

  task automatic slice_windows(input string name);
    scenario_t s;
    s = load_scenario(name);
    reset_pulse(1'b1, 1'b0, 1'b0);
    apply_config(s, 1'b1);
    for (int w = 0; w < s.cap_windows; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 0, s.det_windows);
    wait_windows(windows_closed + s.det_windows);
    check_register(AddrSliceTh, s.slice_th, {"SLICE_TH after the ", name, " windows"});
  endtask

  // Window 3 wants the buffer of window 1, whose replay a 700-cycle hold-off 40 beats before its end
  // pushes past window 3's first beat. Window 4 then starts fresh after the dropped window.
  task automatic test_overrun();
    scenario_t s;
    s = load_scenario("overrun");
    plan_stall(1, sent_of(s.det_base + 1) - 40, 700);
    run_loaded(s, 0);
  endtask

  // Workload windows from the reset state, a core reset during the last of them, then overrun windows 0 to 5
  // from the reset state with a capture reset in window 3, which the model drops. Both sides of the ownership
  // crossing are reset once each, and the lead count sets which buffer window 3 is written to.
  task automatic pass_core_and_capture_reset(input scenario_t w, input scenario_t o, input int lead, input bit ring_too);
    int base;
    int cut_before;
    int tag;
    base = windows_opened;
    cut_before = windows_cut;
    for (int c = 0; c < lead; c++) void'(queue_window(w.cap_base + c));
    for (int c = 0; c < 6; c++) void'(queue_window(o.cap_base + c));
    expect_scenario(w, 0, lead);
    expect_scenario(o, 0, 5);

    // Ring reset alone during a window's beats
    if (ring_too) begin
      wait (windows_opened == base + lead - 1 && det_beat >= 100);
      reset_pulse(1'b0, 1'b0, 1'b1);
      check_register(AddrCtrl, 16'h0000, "CTRL after ring reset in traffic");
      check_register(AddrOverruns, 16'h0000, "OVERRUNS after ring reset");
    end

    // Core reset alone cuts the last workload window, and the next window starts from the reset state
    wait (windows_opened == base + lead && det_beat >= 240);
    reset_pulse(1'b1, 1'b0, 1'b0);
    check_register(AddrWindows, 16'h0000, "WINDOWS right after core reset");
    if (windows_cut != cut_before + 1) fail($sformatf("%0d windows cut by the core reset, expected 1", windows_cut - cut_before));

    // Capture reset alone in overrun window 3
    tag = capture_tag[o.cap_base + 3];
    wait_taken(tag, 200);
    reset_pulse(1'b0, 1'b1, 1'b0);
    void'(queue_window(o.cap_base + 6));
    wait (windows_opened == base + lead + 4 && det_beat >= 10);
    check_register(AddrWindows, 16'd4, "WINDOWS after the capture reset");
    check_register(AddrOverruns, 16'h0000, "OVERRUNS after the capture reset");
  endtask

  task automatic test_resets();
    scenario_t w;
    scenario_t o;
    int windows_before;
    logic [15:0] value;
    w = load_scenario("workload");
    o = load_scenario("overrun");
    power_on();

    // Ring registers written while idle, then a ring reset alone
    ring_write(AddrCtrl, CtrlHold);
    write_config(8'h30, 8'h05, 8'h40, 16'h0646);
    ring_write(AddrPathSel, 16'd17);
    ring_write(AddrPathAddr, 16'h0155);
    check_register(AddrCtrl, 16'h0002, "CTRL");
    check_register(AddrPathSel, 16'd17, "PATH_SEL");
    check_register(AddrPathAddr, 16'h0155, "PATH_ADDR");
    reset_pulse(1'b0, 1'b0, 1'b1);
    check_ring_reset_values();
    check_register(AddrStatus, 16'h0000, "STATUS after ring reset");
    apply_config(w, 1'b0);

    // Ring reset in the middle of a frame
    begin
      longint at;
      realtime start;
      ring_lock.get();
      ring_send({1'b1, 3'd0, 2'b00, AddrPathSel}, at);
      ring_quiet();
      start = reset_start($realtime + 1.0, 1'b0, 1'b0, 1'b1);
      #(start - $realtime);
      ring_rst_n = 1'b0;
      ring_send(16'h0005, at);
      ring_quiet();
      #(start + RingResetNs - $realtime);
      ring_rst_n = 1'b1;
      repeat (ResponseCycles + 4) @(negedge ring_clk);
      if (ring_rx.size() != 0) fail("a frame cut by a ring reset was answered");
      ring_rx.delete();
      ring_lock.put();
      check_register(AddrPathSel, 16'h0000, "PATH_SEL after a frame cut by ring reset");
    end

    // Workload windows 0 to 2 with a ring reset during window 1, then a core reset during window 2
    pass_core_and_capture_reset(w, o, 3, 1'b1);

    // All three together while overrun window 5 is being delivered
    wait (windows_opened == 8 && det_beat >= 150);
    windows_before = windows_cut;
    expect_queue.delete();
    fork
      reset_pulse(1'b1, 1'b1, 1'b1);
      begin
        #(CoreResetNs / 2.0);
        cap_queue.delete();
      end
    join
    if (windows_cut != windows_before + 1) fail("the joint reset did not cut the window in delivery");
    check_ring_reset_values();
    apply_config(w, 1'b0);
    check_register(AddrWindows, 16'h0000, "WINDOWS after the joint reset");
    check_register(AddrOverruns, 16'h0000, "OVERRUNS after the joint reset");
    ring_read(AddrHeldWindow, value);
    if (value !== 16'h0000) fail($sformatf("HELD_WINDOW reads %0d after the joint reset", value));

    // Two workload windows put overrun window 3 in the other buffer this time
    windows_before = windows_closed;
    pass_core_and_capture_reset(w, o, 2, 1'b0);
    expect_scenario(o, 5, 1);
    wait_windows(windows_before + 7);
    check_register(AddrWindows, 16'd6, "WINDOWS at the end");
    check_register(AddrOverruns, 16'h0000, "OVERRUNS at the end");
    check_register(AddrStatus, 16'h0000, "STATUS at the end");

    long_core_resets();
  endtask

  // Resets placed on the buffer handshake: every window delivered must be workload window 0 from the reset state.
  task automatic test_reset_points();
    scenario_t w;
    int core_offsets [] = '{-6, 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 18, 20, 24, 28, 32, 40};
    int cap_offsets [] = '{-24, -16, -8, -2, -1, 0, 1, 2, 3, 4, 6};
    int tag;
    int closed_before;
    realtime last_beat;
    logic [15:0] started;
    w = load_scenario("workload");
    power_on();
    apply_config(w, 1'b0);
    expect_default = w.det_base;

    // Core resets from 6 cycles before to 40 cycles after a window's last capture beat
    for (int j = 0; j < core_offsets.size(); j++) void'(queue_window(w.cap_base));
    for (int j = 0; j < core_offsets.size(); j++) begin
      tag = j;
      wait_taken(tag, 500);
      last_beat = cap_rise + (Beats - 1 - cap_taken_beat) * 2.0 * cap_half;
      closed_before = windows_closed;
      reset_pulse_at(last_beat + core_offsets[j] * 2.0 * fast_half, 1'b1, 1'b0, 1'b0);
      #(last_beat + 700.0 * 2.0 * fast_half - $realtime);
      ring_read(AddrWindows, started);
      if (j + 1 < core_offsets.size()) begin
        wait_taken(tag + 1, 500);
        if (det_open) fail("a replay after a core reset ran into the next window's handshake");
      end else begin
        #(last_beat + 1300.0 * 2.0 * fast_half - $realtime);
      end
      $display("core reset %0d cycles after the last capture beat: window %s", core_offsets[j],
               windows_closed > closed_before ? "replayed from the reset state" : "discarded");
      if (windows_closed > closed_before + 1) fail("more than one window delivered after one core reset");
      if (core_offsets[j] < 0 && windows_closed == closed_before) fail("a window completed after the core reset was not replayed");
      if (started !== 16'(windows_closed - closed_before)) fail($sformatf("WINDOWS reads %0d after the core reset", started));
    end
    if (windows_cut != 0) fail($sformatf("%0d windows cut by core resets on the handshake", windows_cut));

    // Capture resets from 24 cycles before to 6 cycles after a window's last beat, each from an idle core reset
    for (int j = 0; j < cap_offsets.size(); j++) begin
      #(200.0 * 2.0 * fast_half);
      if (det_open) wait (!det_open);
      reset_pulse(1'b1, 1'b0, 1'b0);
      queue_idle(20);
      tag = queue_window(w.cap_base);
      wait_taken(tag, 500);
      last_beat = cap_rise + (Beats - 1 - cap_taken_beat) * 2.0 * cap_half;
      closed_before = windows_closed;
      reset_pulse_at(last_beat + cap_offsets[j] * 2.0 * cap_half + 0.25 * 2.0 * cap_half, 1'b0, 1'b1, 1'b0);
      #(last_beat + 1150.0 * 2.0 * fast_half - $realtime);
      if (det_open) wait (!det_open);
      $display("capture reset %0d cycles after the last capture beat: window %s", cap_offsets[j],
               windows_closed > closed_before ? "replayed" : "abandoned");
      if (windows_closed > closed_before + 1) fail("more than one window delivered after one capture reset");
      if (cap_offsets[j] < 0 && windows_closed != closed_before) fail("a window cut short by a capture reset was replayed");
    end
    check_register(AddrOverruns, 16'h0000, "OVERRUNS after the capture resets");
    if (windows_cut != 0) fail($sformatf("%0d windows cut", windows_cut));
  endtask

  // Core reset from a quiet time until capture has taken the given beat of a window, released at the
  // next quiet time, so that the windows captured meanwhile wait for the core.
  task automatic core_reset_until(input int tag, input int beat);
    realtime start;
    realtime release_time;
    start = reset_start($realtime + 0.1, 1'b1, 1'b0, 1'b0);
    #(start - $realtime);
    core_rst_n = 1'b0;
    wait_taken(tag, beat);
    release_time = reset_start($realtime > start + CoreResetNs ? $realtime : start + CoreResetNs, 1'b0, 1'b0, 1'b0);
    #(release_time - $realtime);
    core_rst_n = 1'b1;
    $display("core reset of %0.0f ns ends %0d capture beats after window tag %0d beat %0d", release_time - start,
             int'((release_time - cap_rise) / (2.0 * cap_half)), tag, beat);
  endtask

  // Core resets that last while one and then two windows complete. Window 2 is cut and window 3, the only
  // full buffer, starts fresh. Window 5 is cut while windows 6 and 7 complete, and the core must take
  // window 6, the older one, first and fresh, then window 7 from window 6's state.
  task automatic long_core_resets();
    scenario_t c;
    int base;
    int tags [10];
    logic [15:0] value;
    int closed;
    c = load_scenario("core_reset");
    reset_pulse(1'b1, 1'b0, 1'b0);
    base = windows_opened;
    closed = windows_closed;
    for (int w = 0; w < 5; w++) tags[w] = queue_window(c.cap_base + w);
    queue_idle(700);
    for (int w = 5; w < 8; w++) tags[w] = queue_window(c.cap_base + w);
    queue_idle(1100);
    for (int w = 8; w < 10; w++) tags[w] = queue_window(c.cap_base + w);
    expect_scenario(c, 0, c.det_windows);

    wait (windows_opened == base + 3 && det_beat >= 100);
    core_reset_until(tags[3], Beats - 1);
    ring_read(AddrWindows, value);
    if (value > 16'd1) fail($sformatf("WINDOWS reads %0d right after a core reset over one window", value));
    wait (windows_opened == base + 6 && det_beat >= 100);
    core_reset_until(tags[7], Beats - 1);
    ring_read(AddrWindows, value);
    if (value > 16'd1) fail($sformatf("WINDOWS reads %0d right after a core reset over two windows", value));
    wait_windows(closed + 8);
    check_register(AddrWindows, 16'd4, "WINDOWS after the second long core reset");
    check_register(AddrOverruns, 16'h0000, "OVERRUNS after the long core resets");
  endtask

  // Rows at or beyond a window's beat count hold whatever the bank held before, so they are read but not compared.
  task automatic read_path(input scenario_t s, input int held, input int select, input int first, input int count);
    logic [15:0] value;
    logic [15:0] want;
    int compared;
    compared = 0;
    ring_write(AddrPathSel, 16'(select));
    ring_write(AddrPathAddr, 16'(first));
    for (int i = 0; i < count; i++) begin
      int address;
      logic [288:0] row;
      address = (first + i) % 1024;
      ring_read(AddrPathData, value);
      if (address < Rows) begin
        row = path_mem[(s.det_base + held) * Rows + address][288:0];
        want = row[16 * select +: 16];
        if (!row[288]) begin
          compared++;
          if (value !== want)
            fail($sformatf("path %0d row %0d of window %0d reads 0x%04h, model 0x%04h", select, address, held, value, want));
        end
      end else if (value !== 16'h0000) begin
        fail($sformatf("path %0d row %0d reads 0x%04h, rows beyond %0d read 0", select, address, value, Rows - 1));
      end
    end
    if (verbose) $display("path %0d of window %0d: %0d of %0d rows compared", select, held, compared, count);
    check_register(AddrPathAddr, 16'((first + count) % 1024), "PATH_ADDR after the path reads");
  endtask

  // Set HOLD during the replay of window n, so window n - 1 is held, and read its paths while windows go on
  task automatic hold_and_read(input scenario_t s, input int base, input int replaying, input int track, input int words);
    logic [15:0] held;
    logic [15:0] status;
    logic [15:0] windows_at_hold;
    logic [15:0] value;
    wait (windows_opened == base + replaying + 1 && det_beat >= 100);
    ring_write(AddrCtrl, CtrlHold);
    ring_read(AddrWindows, windows_at_hold);
    ring_read(AddrHeldWindow, held);
    ring_read(AddrStatus, status);
    if (status[2:1] !== 2'b11) fail($sformatf("STATUS 0x%04h while a bank is held during a replay", status));
    if (held !== 16'(replaying - 1)) fail($sformatf("HELD_WINDOW %0d after HOLD was set in window %0d", held, replaying));
    if (held >= s.det_windows) held = 0;
    check_register(AddrBeats, scenario_beats(s, held), "BEATS of the held window");

    read_path(s, held, track, 0, beats_of(s.det_base + held));
    read_path(s, held, 16, beats_of(s.det_base + held) - words / 2, words);
    read_path(s, held, 17, beats_of(s.det_base + held) - words / 2, words);
    check_register(AddrHeldWindow, held, "HELD_WINDOW at the end of the path reads");
    check_register(AddrBeats, scenario_beats(s, held), "BEATS at the end of the path reads");
    ring_read(AddrWindows, value);
    $display("path reads of window %0d spanned %0d windows", held, value - windows_at_hold);
    if (value - windows_at_hold < 3) fail("the path reads spanned fewer than three windows");

    ring_write(AddrCtrl, 16'h0000);
    ring_read(AddrStatus, status);
    if (status[1] !== 1'b0) fail("STATUS still shows a held bank after HOLD was cleared");
  endtask

  // With HOLD off and the engine idle, path reads go to the bank that the next window will use. It holds the
  // window before the last one, except after window 0, when it has not been written since power-on.
  task automatic idle_reads(input scenario_t s, input int last);
    logic [15:0] value;
    check_register(AddrStatus, 16'h0000, "STATUS between windows");
    for (int select = 0; select < 16; select += 5) begin
      if (last == 0) begin
        ring_write(AddrPathSel, 16'(select));
        ring_write(AddrPathAddr, 16'd1022);
        repeat (3) ring_read(AddrPathData, value);
        check_register(AddrPathAddr, 16'd1, "PATH_ADDR after reads across the end of the address range");
      end else begin
        read_path(s, last - 1, select, 14, 4);
      end
    end
    if (last > 0) begin
      read_path(s, last - 1, 16, 8, 16);
      read_path(s, last - 1, 17, 8, 16);
      check_register(AddrBeats, scenario_beats(s, last - 1), "BEATS between windows");
    end
  endtask

  // A path read whose data word reaches the ring offset ring cycles after a window's last capture beat. The
  // ring clock runs at exactly half the capture rate, so every window start meets the same ring phase.
  task automatic read_at_window_start(input int tag, input int offset, output logic [15:0] value);
    longint target;
    wait_taken(tag, Beats - 41);
    target = ring_count + 20 + offset;
    while (ring_count < target - 3) @(negedge ring_clk);
    ring_read(AddrPathData, value);
  endtask

  // Without HOLD the bank not in use changes at each window start, and a path read that meets the change
  // may return the word of either window, but always the word at PATH_ADDR. At offset 0 the read reaches the
  // partitions close to the first forward tick, and the core clock phase moves from window to window, so some
  // of these reads meet that tick itself.
  task automatic race_reads(input scenario_t s);
    int offsets [] = '{-1, 0, 0, 0, 0, 0, 0, 1};
    int address;
    int tag;
    logic [15:0] value;
    logic [15:0] old_word;
    logic [15:0] new_word;
    reset_pulse(1'b1, 1'b0, 1'b0);
    ring_write(AddrPathSel, 16'd12);
    for (int w = 0; w < offsets.size() + 2; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 0, offsets.size() + 2);
    for (int k = 2; k < offsets.size() + 2; k++) begin
      address = 100 + 37 * k;
      tag = capture_tag[s.cap_base + k];
      wait_taken(tag, 100);
      ring_write(AddrPathAddr, 16'(address));
      read_at_window_start(tag, offsets[k - 2], value);
      old_word = path_mem[(s.det_base + k - 2) * Rows + address][16 * 12 +: 16];
      new_word = path_mem[(s.det_base + k - 1) * Rows + address][16 * 12 +: 16];
      if (verbose) $display("path read %0d ring cycles after window %0d: 0x%04h, windows %0d and %0d hold 0x%04h and 0x%04h",
                            offsets[k - 2], k, value, k - 2, k - 1, old_word, new_word);
      if (value !== old_word && value !== new_word)
        fail($sformatf("path read %0d ring cycles after the last beat of window %0d reads 0x%04h, windows %0d and %0d hold 0x%04h and 0x%04h",
                       offsets[k - 2], k, value, k - 2, k - 1, old_word, new_word));
    end
  endtask

  // A window of 515 beats is held and every row of one track's phase path and of both velocity words is
  // read, with the flop rows 512 to 514 of every other track.
  task automatic hold_long_window();
    scenario_t s;
    int held;
    int even;
    int base;
    s = load_scenario("long_window");
    held = window_with_beats(s, Rows);
    if (held < 0 || held + 1 >= s.det_windows) begin
      fail("the long_window case has no window of 515 beats with a window after it");
      held = s.det_windows - 2;
    end
    reset_pulse(1'b1, 1'b0, 1'b0);
    base = windows_opened;

    check_rows_cleared();

    for (int w = 0; w < s.cap_windows; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 0, s.det_windows);

    // The flop rows of an even window are read while the odd window after it, which reaches row 514, is
    // delivered, so each bank's flop rows must hold their own window. Rows at or beyond the even window's
    // steps were reached by no window of its bank since the core reset. They keep what they held before
    // it, so they must only not hold the odd window's word.
    even = -1;
    for (int d = held - 1; d >= 0; d--) begin
      bit reached;
      reached = 1'b0;
      for (int e = d - 2; e >= 0; e -= 2) if (beats_of(s.det_base + e) > Beats) reached = 1'b1;
      if (d % 2 == 0 && !reached && beats_of(s.det_base + d) > Beats && beats_of(s.det_base + d + 1) == Rows) even = d;
    end
    if (even < 0) begin
      fail("the long_window case has no even window past 512 steps followed by one of 515");
    end else begin
      ring_write(AddrPathSel, 16'd0);
      wait (windows_opened == base + even + 2 && det_beat >= 20);
      ring_write(AddrPathAddr, 16'(Beats));
      for (int row = Beats; row < Rows; row++) begin
        logic [288:0] word;
        logic [288:0] odd_word;
        logic [15:0] value;
        word = path_mem[(s.det_base + even) * Rows + row][288:0];
        odd_word = path_mem[(s.det_base + even + 1) * Rows + row][288:0];
        ring_read(AddrPathData, value);
        if (!word[288] && value !== word[15:0])
          fail($sformatf("row %0d of window %0d reads 0x%04h during window %0d, expected 0x%04h", row, even, value,
                         even + 1, word[15:0]));
        if (word[288] && !odd_word[288] && value === odd_word[15:0])
          fail($sformatf("row %0d of window %0d holds window %0d's word 0x%04h", row, even, even + 1, value));
      end
    end
    wait (windows_opened == base + held + 2 && det_beat >= 20);
    ring_write(AddrCtrl, CtrlHold);
    check_register(AddrHeldWindow, 16'(held), "HELD_WINDOW of the 515-beat window");
    check_register(AddrBeats, 16'(Rows), "BEATS of the 515-beat window");
    read_path(s, held, 3, 0, Rows);
    read_path(s, held, 16, 0, Rows);
    read_path(s, held, 17, 0, Rows);
    for (int track = 0; track < 16; track++) if (track != 3) read_path(s, held, track, Beats - 2, Rows - Beats + 3);
    read_path(s, held, 9, 1023, 3);
    wait_windows(base + s.det_windows);
    check_register(AddrBeats, 16'(Rows), "BEATS of the held window after traffic");
    // The windows after the held one all used the other bank, so the next window takes the held bank
    ring_write(AddrCtrl, 16'h0000);
    check_register(AddrBeats, 16'(Rows), "BEATS when idle after HOLD is cleared");
  endtask

  // The 515-beat window of long_window_even is replay 4 after a core reset, so it uses phase bank 0, while
  // that of long_window uses bank 1. Its backward pass starts from row 514 of bank 0, and rows 510 to 514
  // of every path are read while it is held.
  task automatic hold_even_long_window();
    scenario_t s;
    int held;
    int base;
    s = load_scenario("long_window_even");
    held = window_with_beats(s, Rows);
    if (held < 0 || held % 2 != 0 || held + 1 >= s.det_windows) begin
      fail("the long_window_even case has no even window of 515 beats with a window after it");
      held = s.det_windows - 2;
    end
    reset_pulse(1'b1, 1'b0, 1'b0);
    base = windows_opened;

    for (int w = 0; w < s.cap_windows; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 0, s.det_windows);

    wait (windows_opened == base + held + 2 && det_beat >= 20);
    ring_write(AddrCtrl, CtrlHold);
    check_register(AddrHeldWindow, 16'(held), "HELD_WINDOW of the even 515-beat window");
    check_register(AddrBeats, 16'(Rows), "BEATS of the even 515-beat window");
    for (int select = 0; select < 18; select++) read_path(s, held, select, Beats - 2, Rows - Beats + 2);
    wait_windows(base + s.det_windows);
    ring_write(AddrCtrl, 16'h0000);
    check_register(AddrBeats, 16'(Rows), "BEATS when idle after HOLD is cleared");
  endtask

  task automatic test_ring();
    scenario_t s;
    logic [15:0] value;
    int velocity_words;
    s = load_scenario("workload");
    if (!$value$plusargs("velocity_words=%d", velocity_words)) velocity_words = 512;
    power_on();
    apply_config(s, 1'b0);

    // Identity, unused addresses and pass-through
    check_register(AddrId, 16'h7E51, "ID");
    check_register(AddrUnused, 16'h0000, "unused address 0x00C");
    // The answer to a write of an unused address may carry the written value or 0
    ring_access(1'b1, 10'h3FF, 16'h1234, value);
    if (value !== 16'h1234 && value !== 16'h0000) fail($sformatf("write of an unused address answered 0x%04h", value));
    check_register(10'h3FF, 16'h0000, "unused address 0x3FF after a write");
    ring_pass_through({1'b0, 3'd3, 2'b00, AddrId}, 16'hA5C3, 0);
    ring_pass_through({1'b1, 3'd5, 2'b00, AddrCtrl}, 16'h0003, 3);
    ring_pass_through({1'b1, 3'd0, 1'b1, 1'b0, AddrCtrl}, 16'h0002, 1);
    check_register(AddrCtrl, 16'h0000, "CTRL after a passing response frame");

    // Windows 0 to 2 one at a time, with path reads between them
    for (int w = 0; w < 3; w++) begin
      void'(queue_window(s.cap_base + w));
      expect_scenario(s, w, 1);
      wait_windows(w + 1);
      idle_reads(s, w);
    end

    // Window 2 is held while windows 3 to 6 go on, then capture pauses until the reads end
    for (int w = 3; w < 7; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 3, s.det_windows - 3);
    hold_and_read(s, 0, 3, 6, velocity_words);

    // Window 7 is held with a shorter read, so both banks are read once
    for (int w = 7; w < s.cap_windows; w++) void'(queue_window(s.cap_base + w));
    hold_and_read(s, 0, 8, 13, 128);
    wait_windows(s.det_windows);
    check_register(AddrOverruns, 16'h0000, "OVERRUNS");

    // Windows 0 to 9 again from a core reset, with a path read at the start of windows 2 to 9
    race_reads(s);
    wait_windows(s.det_windows + 10);

    hold_long_window();
    hold_even_long_window();
    $display("ring: %0d accesses, longest response %0d cycles after the data word", ring_accesses, ring_latency_max);
  endtask

  // Request a flush and wait until STATUS shows that the flush window has started or the request was dropped.
  // FLUSH always reads 0, so the answer to the write is 0.
  task automatic flush_request();
    logic [15:0] value;
    ring_access(1'b1, AddrCtrl, CtrlFlush, value);
    if (value !== 16'h0000) fail($sformatf("the write of CTRL.FLUSH was answered with 0x%04h", value));
    for (int i = 0; i < 200; i++) begin
      ring_read(AddrStatus, value);
      if (!value[3]) break;
    end
    if (value[3]) fail("STATUS still shows a flush request after 200 reads");
    check_register(AddrCtrl, 16'h0000, "CTRL after a flush request");
  endtask

  // Gaps between windows from none to several window lengths, so that no replay may wait for the next
  // window, and each data set ends with a flush of its held-back positions. A flush with no tail held
  // sends nothing.
  task automatic test_joins();
    scenario_t s;
    int gaps [] = '{0, 1, 40, 700, 1600, 3000, 0};
    int tags [11];
    int closed;
    logic [15:0] value;
    s = load_scenario("joins");
    measure_cycles = 1'b1;
    core_period = 2.0 * fast_half;
    power_on();
    apply_config(s, 1'b0);

    // A flush right after reset has no tail to send
    flush_request();
    #(2000.0 * core_period);
    if (windows_opened != 0) fail("a flush with no window replayed sent beats");
    check_register(AddrWindows, 16'h0000, "WINDOWS after a flush with nothing held");

    // First data set, windows 0 to 7, then the flush window
    for (int w = 0; w < 8; w++) begin
      if (w > 0 && gaps[w - 1] > 0) queue_idle(gaps[w - 1]);
      tags[w] = queue_window(s.cap_base + w);
    end
    expect_scenario(s, 0, 9);
    wait_taken(tags[7], Beats - 1);
    if (!is_flush(s.det_base + 8)) fail("joins: replayed window 8 of the model is no flush window");
    flush_request();
    wait_windows(9);
    check_register(AddrWindows, 16'd9, "WINDOWS after the first flush");
    check_register(AddrBeats, scenario_beats(s, 7), "BEATS after the first flush");

    // A second flush finds no tail
    closed = windows_closed;
    flush_request();
    #(2000.0 * core_period);
    if (windows_opened != closed) fail("a second flush sent beats");
    check_register(AddrWindows, 16'd9, "WINDOWS after a flush with nothing held");

    // Second data set, windows 8 to 10, flushed while window 10 is replayed
    for (int w = 8; w < 11; w++) begin
      queue_idle(200);
      tags[w] = queue_window(s.cap_base + w);
    end
    expect_scenario(s, 9, 4);
    wait (windows_opened == 12 && det_beat >= 50);
    flush_request();
    wait_windows(13);
    check_register(AddrWindows, 16'd13, "WINDOWS after the second flush");
    check_register(AddrOverruns, 16'h0000, "OVERRUNS");

    // After a core reset there is no tail either
    reset_pulse(1'b1, 1'b0, 1'b0);
    flush_request();
    #(2000.0 * core_period);
    if (windows_opened != 13) fail("a flush after a core reset sent beats");
    check_register(AddrWindows, 16'h0000, "WINDOWS after a flush following a core reset");
    $display("joins: %0d joins in tape order", order_joins);
    report_window_cycles("window_cycles_gaps");
  endtask

  // Rate switches: cap_clk slows before RATE goes slow, and RATE goes fast before cap_clk speeds up.
  task automatic ramp_cap(input realtime from_period, input realtime to_period);
    for (int step = 1; step <= 6; step++) begin
      repeat (16) @(posedge cap_clk);
      cap_half = (from_period + (to_period - from_period) * step / 6.0) / 2.0;
    end
  endtask

  task automatic switch_rate(input bit slow);
    logic [15:0] status;
    switch_to_slow = slow;
    switch_select = -1.0;
    det_longest_low = 0.0;
    switch_armed = 1'b1;
    ring_data_time = -1.0;
    fork
      begin
        wait (ring_data_time >= 0.0);
        switch_select = ring_data_time;
      end
      ring_write(AddrCtrl, slow ? CtrlRate : 16'h0000);
    join
    #(16.0 * 2.0 * slow_half);
    if (switch_armed) begin
      fail($sformatf("no det_clk edge of clk_%s after the select change", slow ? "slow" : "fast"));
      switch_armed = 1'b0;
    end
    ring_read(AddrStatus, status);
    if (status[0] !== slow) fail($sformatf("STATUS bit 0 is %0b after RATE was set to %0b", status[0], slow));
  endtask

  task automatic test_rate_switch();
    scenario_t s;
    int pairs;
    if (!$value$plusargs("pairs=%d", pairs)) pairs = 10;
    s = load_scenario("workload");
    power_on();
    apply_config(s, 1'b0);
    for (int w = 0; w < s.cap_windows; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 0, s.det_windows);
    for (int p = 0; p < pairs; p++) begin
      #(1000.0 + 370.0 * p);
      ramp_cap(20.0, 30.03);
      switch_rate(1'b1);
      #(2500.0 + 290.0 * p);
      switch_rate(1'b0);
      ramp_cap(30.03, 20.0);
      if (windows_closed >= s.det_windows) fail($sformatf("traffic ended before switch %0d", 2 * p + 2));
    end
    wait_windows(s.det_windows);
    if (switches_done != 2 * pairs) fail($sformatf("%0d switches completed of %0d", switches_done, 2 * pairs));
    check_register(AddrOverruns, 16'h0000, "OVERRUNS");
    $display("FIGURE switch_ns %0.3f", switch_latency_max);
  endtask

  // RATE goes slow with cap_clk still at 20 ns, so the replay of window 1 outlasts window 2 and window 3 is dropped.
  task automatic test_rate_wrong_order();
    scenario_t s;
    s = load_scenario("overrun");
    power_on();
    apply_config(s, 1'b0);
    for (int w = 0; w < s.cap_windows; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 0, s.det_windows);
    wait_taken(1, Beats - 1);
    switch_rate(1'b1);
    wait_taken(2, Beats - 1);
    #3000.0;
    switch_rate(1'b0);
    wait_windows(s.det_windows);
    check_register(AddrOverruns, 16'h0001, "OVERRUNS after the wrong switch order");
  endtask

  // Write CTRL.RATE to switch to clk_slow and reverse the switch with a ring reset that falls offset ns after
  // the ring edge that takes the data word. The reset falls at the given time even on a clock edge, since the
  // sweep must reach every phase of both switch synchronizers, and it is released at a quiet time. The edge
  // is taken from the clock, because Verilator returns from ring_send only after its delayed drives.
  task automatic reverse_switch(input int offset);
    longint header_at;
    longint data_at;
    realtime taken;
    realtime fall;
    realtime release_time;
    ring_lock.get();
    ring_rx.delete();
    ring_send({1'b1, 3'd0, 2'b00, AddrCtrl}, header_at);
    ring_send(CtrlRate, data_at);
    taken = ring_rise + 2.0 * ring_half;
    fork
      ring_quiet();
    join_none
    #(taken + offset - $realtime);
    fall = $realtime;
    ring_rst_n = 1'b0;
    switch_to_slow = 1'b0;
    det_longest_low = 0.0;
    switch_select = fall;
    switch_armed = 1'b1;
    release_time = quiet_start(fall + RingResetNs, 0.0);
    #(release_time - $realtime);
    ring_rst_n = 1'b1;

    // A response that left before the reset is dropped, and frames wait for the two cycles after the release
    repeat (3) @(posedge ring_clk);
    ring_rx.delete();
    ring_lock.put();
    if (switch_armed) begin
      fail($sformatf("no det_clk edge of clk_fast after a ring reset %0d ns after the RATE write", offset));
      switch_armed = 1'b0;
    end
  endtask

  // Speed-matched traffic on clk_fast while every RATE write to clk_slow is reversed by a ring reset, one
  // offset a ns from 0 to 150 ns after the write's data word. det_clk is judged by the pulse monitors and
  // every beat against the model. The host writes the configuration back after each ring reset. The core
  // must be idle and fresh, with cap_clk already at the speed-matched rate.
  task automatic ring_reset_switch_windows();
    scenario_t s;
    int offsets;
    int missed;
    int base;
    int switches_before;
    string missed_offsets;
    logic [15:0] status;
    if (!$value$plusargs("offsets=%d", offsets)) offsets = 151;
    s = load_scenario("ring_reset_switch");
    apply_config(s, 1'b1);
    measure_cycles = 1'b0;
    switch_report = 1'b0;
    base = windows_closed;
    switches_before = switches_done;
    for (int w = 0; w < s.cap_windows; w++) void'(queue_window(s.cap_base + w));
    expect_scenario(s, 0, s.det_windows);
    missed = 0;
    missed_offsets = "";
    for (int offset = 0; offset < offsets; offset++) begin
      int errors_before;
      #(1.0 * plan_random(1, 1500));
      if (windows_closed >= base + s.det_windows) fail($sformatf("traffic ended before the ring reset at %0d ns", offset));
      errors_before = errors;
      reverse_switch(offset);
      check_register(AddrCtrl, 16'h0000, "CTRL after the ring reset");
      ring_read(AddrStatus, status);
      if (status[0] !== 1'b0) fail($sformatf("STATUS bit 0 is %0b after the ring reset at %0d ns", status[0], offset));
      apply_config(s, 1'b1);
      if (errors != errors_before) begin
        missed++;
        missed_offsets = {missed_offsets, $sformatf(" %0d", offset)};
      end
    end
    wait_windows(base + s.det_windows);
    check_register(AddrOverruns, 16'h0000, "OVERRUNS after the ring resets");
    if (switches_done - switches_before != offsets)
      fail($sformatf("%0d switches back to clk_fast completed of %0d", switches_done - switches_before, offsets));
    $display("ring resets after a RATE write: %0d, longest switch back %0.3f ns, %0d windows in traffic", offsets,
             switch_latency_max, windows_closed - base);
    if (missed != 0) $display("ring resets with errors at offsets (ns):%s", missed_offsets);
    switch_report = 1'b1;
  endtask

  task automatic test_ring_reset_switch();
    cap_half = 15.015;
    power_on();
    ring_reset_switch_windows();
  endtask

  // Until STATUS shows no replay
  task automatic wait_idle();
    logic [15:0] status;
    for (int i = 0; i < 200; i++) begin
      ring_read(AddrStatus, status);
      if (!status[2]) break;
    end
    if (status[2]) fail("STATUS still shows a replay after 200 reads");
  endtask

  // Each round the host writes the configuration while the core is idle and sends one window, and the ring is
  // reset at a random point of its replay, 0.3 to 8.8 us after its last capture beat, for 160 to 360 ns. Every
  // window must equal the model at the configuration written before it.
  task automatic ring_reset_config_windows();
    scenario_t s;
    int base;
    s = load_scenario("ring_reset_config");
    if (s.det_windows != s.cap_windows) fail("the ring_reset_config case drops or adds windows");
    if (s.slice_th == 16'd24 || s.gains == 16'h0540) fail("the ring_reset_config case keeps a reset value");
    base = windows_closed;
    for (int w = 0; w < s.cap_windows; w++) begin
      int tag;
      realtime last_beat;
      realtime start;
      realtime length;
      wait_idle();
      apply_config(s, 1'b1);
      tag = queue_window(s.cap_base + w);
      expect_scenario(s, w, 1);
      wait_taken(tag, Beats - 1);
      last_beat = cap_rise + (Beats - 1 - cap_taken_beat) * 2.0 * cap_half;
      start = last_beat + 0.001 * plan_random(300000, 8800000);
      length = 0.001 * plan_random(160000, 360000);
      ring_reset_for(start, length);
      if (verbose) $display("window %0d: ring reset %0.3f us after its last capture beat for %0.3f ns", w,
                            (start - last_beat) / 1000.0, length);
      check_ring_reset_values();
      wait_windows(base + w + 1);
    end
    wait_idle();
    check_register(AddrWindows, 16'(s.det_windows), "WINDOWS after the ring reset rounds");
    check_register(AddrOverruns, 16'h0000, "OVERRUNS after the ring reset rounds");
  endtask

  task automatic test_ring_reset_config();
    power_on();
    ring_reset_config_windows();
  endtask

  // Main
  initial begin
    real period;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("cases=%s", cases_dir)) ;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) plan_state = 32'h9e37_79b9 ^ seed;
    if ($value$plusargs("period_ns=%f", period)) fast_half = period / 2.0;
    if (test_name == "ring") watchdog_us = 6000.0;
    if ($value$plusargs("watchdog_us=%f", period)) watchdog_us = period;
    if ($value$plusargs("clock_tolerance_ns=%f", period)) clock_tolerance_ns = period;
    if ($value$plusargs("switch_cycles=%d", switch_cycles)) ;
    if ($value$plusargs("show=%d", show_mismatches)) ;
    min_pulse = fast_half - 0.002;
    if ($value$plusargs("min_pulse_ns=%f", period)) min_pulse = period;
    core_period = 2.0 * fast_half;
    $display("test %s, clk_fast %0.3f ns", test_name, 2.0 * fast_half);

    case (test_name)
      "workload": test_workload();
      "speed_matched": test_speed_matched();
      "backpressure": test_backpressure();
      "speed_offset": test_speed_offset();
      "dropouts": run_scenario("dropouts", 0);
      "all_dropout": run_scenario("all_dropout", 0);
      "config": test_config();
      "overrun": test_overrun();
      "resets": test_resets();
      "reset_points": test_reset_points();
      "ring": test_ring();
      "rate_switch": test_rate_switch();
      "rate_wrong_order": test_rate_wrong_order();
      "joins": test_joins();
      "ring_reset_switch": test_ring_reset_switch();
      "ring_reset_config": test_ring_reset_config();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish in %0.0f us", watchdog_us));
    finish_run();
  end

  function automatic void finish_run();
    if (expect_queue.size() != 0) fail($sformatf("%0d expected windows never arrived", expect_queue.size()));
    $display("%0d windows delivered, %0d checked against the model, %0d cut by resets, %0d beats, %0d ring accesses",
             windows_closed, windows_checked, windows_cut, beats_taken, ring_accesses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

endmodule
