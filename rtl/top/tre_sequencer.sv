// Sequencer. It takes the older full buffer, raises its held flag, runs a
// forward pass of 538 ticks and a backward pass of N + 26 ticks and then
// lowers held once capture has lowered full. A window is fresh after a core
// reset, after a flush window or when capture marks it, and then reads
// sample 0 where the tail would be. A flush request, once idle with no full
// buffer, replays the held tail as a window of its own. Each tick's command
// leaves on the seq_ ports with seq_adv from one register stage, and the top's
// own copy is registered once more to match the partitions' port registers.
module tre_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  full,
  input  logic        older,
  input  logic [1:0]  fresh,
  input  logic        hold,
  input  logic        flush,
  input  logic        stop,
  input  logic [3:0]  slip,
  input  logic [9:0]  beats,
  output logic [1:0]  held,
  output logic        flush_done,
  output logic        flush_pending,
  output logic        seq_adv,
  output logic        seq_first,
  output logic        seq_dir,
  output logic        seq_rd,
  output logic        seq_sbuf,
  output logic [8:0]  seq_addr,
  output logic        seq_tail,
  output logic        seq_fresh,
  output logic        seq_flush,
  output logic        seq_pbank,
  output logic [3:0]  seq_slip,
  output logic        tick_adv,
  output logic        tick_loop,
  output logic        tick_first,
  output logic        tick_backward,
  output logic        tick_fresh,
  output logic        tick_flush,
  output logic        tick_span,
  output logic [9:0]  tick_index,
  output logic        tick_save,
  output logic        tick_bank,
  output logic        bank,
  output logic        hold_active,
  output logic        replaying,
  output logic [15:0] windows,
  output logic [15:0] held_window
);

  typedef enum logic [1:0] {
    IDLE,
    FORWARD,
    BACKWARD,
    RELEASE
  } phase_t;

  localparam logic [9:0] ForwardLastRead = 10'd521;
  localparam logic [9:0] ForwardLastTick = 10'd537;
  localparam logic [9:0] LastSpanStep = 10'd521;
  localparam logic [9:0] Drain = 10'd20;

  phase_t      phase;
  logic [9:0]  step;
  logic [2:0]  settle;
  logic [1:0]  full_seen;
  logic        older_seen;
  logic [1:0]  fresh_seen;
  logic        hold_seen;
  logic        flush_seen;
  logic        buffer;
  logic        window_fresh;
  logic        window_flush;
  logic        tail_held;
  logic        held_bank;
  logic [15:0] bank_window [2];
  logic        hold_rise;
  logic        ready;
  logic        start;
  logic        start_flush;
  logic        start_buffer;
  logic        start_fresh;
  logic        start_bank;
  logic        go;
  logic [9:0]  last_read;
  logic [9:0]  last_tick;
  logic signed [10:0] position;
  logic signed [10:0] offset;
  logic [3:0]  tail_index;
  logic        read_tail;
  logic [8:0]  read_address;
  logic        command_loop;
  logic        command_span;
  logic [9:0]  command_index;
  logic        command_save;
  logic        stage_loop;
  logic        stage_span;
  logic [9:0]  stage_index;
  logic        stage_save;

  // Crossings in
  // Capture sets older and fresh at least one cap_clk cycle before the full
  // flag that they go with, so they have settled here when full_seen rises.
  tre_sync u_full0_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (full[0]),
    .q    (full_seen[0])
  );

  tre_sync u_full1_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (full[1]),
    .q    (full_seen[1])
  );

  tre_sync u_older_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (older),
    .q    (older_seen)
  );

  tre_sync u_fresh0_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (fresh[0]),
    .q    (fresh_seen[0])
  );

  tre_sync u_fresh1_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (fresh[1]),
    .q    (fresh_seen[1])
  );

  tre_sync u_hold_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hold),
    .q    (hold_seen)
  );

  tre_sync u_flush_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (flush),
    .q    (flush_seen)
  );

  // Window start
  // A start waits for settle after a core reset. Capture may still be
  // acting on the held pulse that the reset cut short, and settle lets
  // full_seen show its answer before a buffer is taken again.
  assign hold_rise = hold_seen && !hold_active;
  assign ready = phase == IDLE && settle == 3'd7 && !hold_rise;
  assign start = ready && full_seen != 2'b00;
  assign flush_pending = flush_seen && !flush_done;
  assign start_flush = ready && full_seen == 2'b00 && flush_pending && tail_held;
  assign start_buffer = full_seen[older_seen] ? older_seen : !older_seen;
  assign start_fresh = !tail_held || fresh_seen[start_buffer];
  assign start_bank = hold_active ? !held_bank : !bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (settle != 3'd7) begin
      settle <= settle + 3'd1;
    end
  end

  // Flush handshake
  // flush_done answers the ring's request level and falls once the request
  // has fallen. A request with no tail held is answered without a window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else if (!flush_seen) begin
      flush_done <= 1'b0;
    end else if (ready && full_seen == 2'b00 && flush_pending) begin
      flush_done <= 1'b1;
    end
  end

  // Ticks and passes
  assign go = (phase == FORWARD || phase == BACKWARD) && !stop;
  assign last_read = phase == BACKWARD ? beats + 10'd5 : ForwardLastRead;
  assign last_tick = phase == BACKWARD ? beats + 10'd5 + Drain : ForwardLastTick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= 10'd0;
      buffer <= 1'b1;
      window_fresh <= 1'b1;
      window_flush <= 1'b0;
      tail_held <= 1'b0;
      held <= 2'b00;
      bank <= 1'b1;
      windows <= 16'd0;
      bank_window[0] <= 16'd0;
      bank_window[1] <= 16'd0;
    end else begin
      if (start || start_flush) begin
        phase <= FORWARD;
        step <= 10'd0;
        bank <= start_bank;
        windows <= windows + 16'd1;
        bank_window[start_bank] <= windows;
      end
      if (start) begin
        buffer <= start_buffer;
        held[start_buffer] <= 1'b1;
        window_fresh <= start_fresh;
        window_flush <= 1'b0;
        tail_held <= 1'b1;
      end
      if (start_flush) begin
        window_fresh <= 1'b0;
        window_flush <= 1'b1;
        tail_held <= 1'b0;
      end
      if (go) begin
        step <= step == last_tick ? 10'd0 : step + 10'd1;
        if (step == last_tick && phase == FORWARD) begin
          phase <= BACKWARD;
        end
        if (step == last_tick && phase == BACKWARD) begin
          phase <= RELEASE;
        end
      end
      if (phase == RELEASE && (window_flush || !full_seen[buffer])) begin
        if (!window_flush) begin
          held[buffer] <= 1'b0;
        end
        phase <= IDLE;
      end
    end
  end

  assign replaying = phase != IDLE;

  // Held bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_active <= 1'b0;
      held_bank <= 1'b0;
      held_window <= 16'd0;
    end else begin
      hold_active <= hold_seen;
      if (hold_rise) begin
        held_bank <= !bank;
        held_window <= bank_window[!bank];
      end
    end
  end

  // Read schedule
  // Stream position p is r forward and N - 1 - r backward, and it holds
  // buffer address p - 8. Positions before the buffer come from the tail,
  // whose entry k is the previous window's sample 499 + k. The last backward
  // read (p = -6) is never used by an interpolator and reads entry 0.
  assign position = phase == BACKWARD ? signed'(11'(beats) - 11'd1 - 11'(step)) : signed'(11'(step));
  assign offset = position - 11'sd8;
  assign tail_index = position < -11'sd5 ? 4'd0 : 4'(position + 11'sd5);

  always_comb begin
    read_tail = 1'b0;
    read_address = 9'd0;
    if (offset < 11'sd0) begin
      if (!window_fresh) begin
        read_tail = 1'b1;
        read_address = {5'd0, tail_index};
      end
    end else if (window_flush) begin
      read_tail = 1'b1;
      read_address = 9'd12;
    end else if (offset > 11'sd511) begin
      read_address = 9'd511;
    end else begin
      read_address = offset[8:0];
    end
  end

  // Command flags for the top
  // Output step c = r - 6 of a forward pass is judged against the window's
  // span up to c = 515, where the span ends at the latest.
  assign command_loop = step == 10'd0 || step >= 10'd6;
  assign command_span = phase == FORWARD && step >= 10'd6 && step <= LastSpanStep;
  assign command_index = step - 10'd6;
  assign command_save = phase == FORWARD && step == ForwardLastTick;

  // Command stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_adv <= 1'b0;
      seq_first <= 1'b0;
      seq_dir <= 1'b0;
      seq_rd <= 1'b0;
      seq_sbuf <= 1'b0;
      seq_addr <= 9'd0;
      seq_tail <= 1'b0;
      seq_fresh <= 1'b0;
      seq_flush <= 1'b0;
      seq_pbank <= 1'b0;
      seq_slip <= 4'd0;
    end else begin
      seq_adv <= go;
      if (start) begin
        seq_sbuf <= start_buffer;
      end
      if (start || start_flush) begin
        seq_pbank <= start_bank;
      end
      if (go) begin
        seq_first <= step == 10'd0;
        seq_dir <= phase == BACKWARD;
        seq_rd <= step <= last_read;
        seq_addr <= read_address;
        seq_tail <= read_tail;
        seq_fresh <= window_fresh;
        seq_flush <= window_flush;
        seq_slip <= phase == FORWARD && !window_fresh ? slip : 4'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_loop <= 1'b0;
      stage_span <= 1'b0;
      stage_index <= 10'd0;
      stage_save <= 1'b0;
    end else begin
      stage_loop <= go && command_loop;
      stage_span <= go && command_span;
      stage_save <= go && command_save;
      if (go) begin
        stage_index <= command_index;
      end
    end
  end

  // Top copy, one register behind the command like the partitions' port
  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_adv <= 1'b0;
      tick_loop <= 1'b0;
      tick_first <= 1'b0;
      tick_backward <= 1'b0;
      tick_fresh <= 1'b0;
      tick_flush <= 1'b0;
      tick_span <= 1'b0;
      tick_index <= 10'd0;
      tick_save <= 1'b0;
      tick_bank <= 1'b0;
    end else begin
      tick_adv <= seq_adv;
      tick_loop <= stage_loop;
      tick_first <= seq_first;
      tick_backward <= seq_dir;
      tick_fresh <= seq_fresh;
      tick_flush <= seq_flush;
      tick_span <= stage_span;
      tick_index <= stage_index;
      tick_save <= stage_save;
      tick_bank <= seq_pbank;
    end
  end

endmodule
