// Four tracks of the replay engine with their sample and phase buffers.
// The registered seq_adv is the stall enable: it opens the clock gates of every
// pipeline and loop register and enables every pass read of the buffers, so a
// stall freezes the passes exactly. Ports are registered on this side, and the
// path readback and configuration run on the ungated core clock. A read tick
// takes its sample from the buffer or from the tail of the previous window
// that each track keeps, and rows 512 to 514 of the phase path are flops.
module tre_partition
  import tre_pkg::*;
(
  input  logic        core_clk,
  input  logic        cap_clk,
  input  logic        core_rst_n,
  input  logic        cap_rst_n,
  input  logic        smp_we,
  input  logic        smp_buf,
  input  logic [8:0]  smp_addr,
  input  logic [31:0] smp_data,
  input  logic        seq_adv,
  input  logic        seq_first,
  input  logic        seq_dir,
  input  logic        seq_rd,
  input  logic        seq_tail,
  input  logic        seq_sbuf,
  input  logic [8:0]  seq_addr,
  input  logic        seq_pbank,
  input  logic [3:0]  seq_slip,
  input  logic        seq_fresh,
  input  logic        seq_flush,
  input  logic [15:0] vel_v,
  input  logic        vel_zero,
  output logic [11:0] perr_sum,
  output logic [2:0]  perr_cnt,
  output logic        rt_valid,
  output logic [31:0] rt_data,
  output logic [3:0]  rt_dropout,
  input  logic [7:0]  reg_slice_th,
  input  logic [7:0]  reg_drop_lo,
  input  logic [7:0]  reg_drop_hi,
  input  logic [3:0]  reg_kp_shift,
  input  logic [3:0]  reg_off_shift,
  input  logic        reg_rd,
  input  logic        reg_bank,
  input  logic [9:0]  reg_addr,
  input  logic [1:0]  reg_track,
  output logic        reg_rvalid,
  output logic [15:0] reg_rdata,
  input  logic [17:0] nbr_lo_in,
  output logic [16:0] nbr_lo_out,
  input  logic [17:0] nbr_hi_in,
  output logic [16:0] nbr_hi_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out
);

  localparam int TRACKS = 4;
  localparam int EXTRA_ROWS = 3;

  logic       test_enable;
  logic       adv;
  logic       first;
  logic       direction;
  logic       read;
  logic       tail_read;
  logic       sample_buffer;
  logic [8:0] read_address;
  logic       phase_bank;
  logic [3:0] slip;
  logic       fresh;
  logic       flush;

  logic              common_clk;
  logic [TRACKS-1:0] track_clk;

  logic [1:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  logic [7:0] slice_threshold;
  logic [7:0] drop_low;
  logic [7:0] drop_high;
  logic [3:0] kp_shift;
  logic [3:0] off_shift;

  logic [TRACKS-1:0][7:0] track_slice_threshold;
  logic [TRACKS-1:0][7:0] track_drop_low;
  logic [TRACKS-1:0][7:0] track_drop_high;
  logic [TRACKS-1:0][3:0] track_kp_shift;
  logic [TRACKS-1:0][3:0] track_off_shift;

  logic signed [15:0] velocity;
  logic signed [15:0] track_velocity [TRACKS];
  logic               track_all_drop [TRACKS];

  logic              load_forward;
  logic              load_backward;
  logic              fill_sample;
  logic              fill_tail;
  logic              fill_reverse;
  logic              early_shift;
  logic              step;
  logic              loop;
  logic              detect;
  logic              save;
  logic              beat;
  logic [TRACKS-1:0] track_in_span;
  logic              pass_bank;
  logic              stored_bank;
  logic              phase_access;
  logic              phase_write;
  logic [9:0]        phase_address;

  logic [1:0]             sample_read_enable;
  logic [1:0][31:0]       sample_read_data;
  logic [1:0][31:0]       sample_word;
  logic                   buffer_delayed;
  logic                   buffer_selected;
  logic                   tail_delayed;
  logic                   tail_selected;
  logic [8:0]             address_delayed;
  logic                   capture_delayed;
  logic [TAIL_LENGTH-1:0] tail_capture;
  logic [31:0]            buffer_word;

  logic             phase_access_next;
  logic             phase_write_next;
  logic             pass_bank_next;
  logic             phase_flop_row_next;
  logic [1:0]       phase_pass_next;
  logic [1:0]       phase_path_next;
  logic [1:0]       phase_enable;
  logic [1:0]       phase_pass;
  logic [1:0]       phase_port_write;
  logic [1:0]       phase_port_read;
  logic [1:0][8:0]  phase_port_address;
  logic [63:0]      phase_write_data;
  logic [1:0][63:0] phase_read_data;
  logic [1:0][63:0] phase_word;
  logic [63:0]      stored_word;

  logic [1:0][EXTRA_ROWS-1:0][63:0] extra_rows;
  logic                             pass_extra;
  logic [1:0]                       pass_row;
  logic                             pass_extra_ready;
  logic [1:0]                       pass_row_ready;
  logic [63:0]                      stored_extra;

  logic               path_read;
  logic               path_bank;
  logic [9:0]         path_address;
  logic [1:0]         path_track;
  logic               path_extra;
  logic               path_read_delayed;
  logic               path_bank_delayed;
  logic [1:0]         path_track_delayed;
  logic [9:0]         path_address_delayed;
  logic               path_read_ready;
  logic               path_bank_ready;
  logic [1:0]         path_track_ready;
  logic [9:0]         path_address_ready;
  logic [1:0][63:0]   path_word;
  logic [63:0]        path_word_selected;
  logic [15:0]        path_extra_data;

  logic signed [15:0] track_phase [TRACKS];
  logic        [16:0] exchange [TRACKS];
  logic signed [9:0]  track_error [TRACKS];
  logic               track_usable [TRACKS];
  logic signed [7:0]  track_sample [TRACKS];
  logic               track_dropout [TRACKS];

  logic               lower_present_in;
  logic               upper_present_in;
  logic        [16:0] lower_neighbor [TRACKS];
  logic        [16:0] upper_neighbor [TRACKS];
  logic               lower_present [TRACKS];
  logic               upper_present [TRACKS];

  logic signed [11:0] error_sum;
  logic        [2:0]  usable_count;

  // Clock gates
  assign test_enable = scan_mode && scan_en;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adv <= 1'b0;
    end else begin
      adv <= seq_adv;
    end
  end

  tre_clock_gate u_common_gate (
    .clk        (core_clk),
    .enable     (adv),
    .test_enable(test_enable),
    .gated_clk  (common_clk)
  );

  for (genvar t = 0; t < TRACKS; t++) begin : g_track_gate
    tre_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (adv),
      .test_enable(test_enable),
      .gated_clk  (track_clk[t])
    );
  end

  // Step command
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first <= 1'b0;
      direction <= 1'b0;
      read <= 1'b0;
      tail_read <= 1'b0;
      sample_buffer <= 1'b0;
      read_address <= '0;
      phase_bank <= 1'b0;
      slip <= '0;
      fresh <= 1'b0;
      flush <= 1'b0;
    end else begin
      first <= seq_first;
      direction <= seq_dir;
      read <= seq_rd;
      tail_read <= seq_tail;
      sample_buffer <= seq_sbuf;
      read_address <= seq_addr;
      phase_bank <= seq_pbank;
      slip <= seq_slip;
      fresh <= seq_fresh;
      flush <= seq_flush;
    end
  end

  // Configuration
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slice_threshold <= 8'd24;
      drop_low <= 8'd10;
      drop_high <= 8'd20;
      kp_shift <= 4'd0;
      off_shift <= 4'd5;
    end else begin
      slice_threshold <= reg_slice_th;
      drop_low <= reg_drop_lo;
      drop_high <= reg_drop_hi;
      kp_shift <= reg_kp_shift;
      off_shift <= reg_off_shift;
    end
  end

  // Each track takes its own copy of the configuration, so that no register
  // fans out to the loops of all four tracks
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_slice_threshold <= {TRACKS{8'd24}};
      track_drop_low <= {TRACKS{8'd10}};
      track_drop_high <= {TRACKS{8'd20}};
      track_kp_shift <= {TRACKS{4'd0}};
      track_off_shift <= {TRACKS{4'd5}};
    end else begin
      track_slice_threshold <= {TRACKS{slice_threshold}};
      track_drop_low <= {TRACKS{drop_low}};
      track_drop_high <= {TRACKS{drop_high}};
      track_kp_shift <= {TRACKS{kp_shift}};
      track_off_shift <= {TRACKS{off_shift}};
    end
  end

  // Velocity loop stage 7, one port register for each track and one for the
  // common phase
  always_ff @(posedge common_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      velocity <= '0;
    end else begin
      velocity <= vel_v;
    end
  end

  for (genvar t = 0; t < TRACKS; t++) begin : g_velocity
    always_ff @(posedge track_clk[t] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        track_velocity[t] <= '0;
        track_all_drop[t] <= 1'b0;
      end else begin
        track_velocity[t] <= vel_v;
        track_all_drop[t] <= vel_zero;
      end
    end
  end

  tre_pass_control u_pass_control (
    .clk          (common_clk),
    .rst_n        (core_rst_n),
    .first        (first),
    .direction    (direction),
    .bank         (phase_bank),
    .fresh        (fresh),
    .flush        (flush),
    .slip         (slip),
    .velocity     (velocity),
    .load_forward (load_forward),
    .load_backward(load_backward),
    .fill_sample  (fill_sample),
    .fill_tail    (fill_tail),
    .fill_reverse (fill_reverse),
    .early_shift  (early_shift),
    .step         (step),
    .loop         (loop),
    .detect       (detect),
    .save         (save),
    .beat         (beat),
    .track_in_span(track_in_span),
    .pass_bank    (pass_bank),
    .stored_bank  (stored_bank),
    .phase_access (phase_access),
    .phase_write  (phase_write),
    .phase_address(phase_address),
    .advance      (adv),
    .phase_access_next  (phase_access_next),
    .phase_write_next   (phase_write_next),
    .pass_bank_next     (pass_bank_next),
    .phase_flop_row_next(phase_flop_row_next)
  );

  // Sample write
  // Every enable of a macro comes from a flop of its own that a reset
  // clears, because a decode of several flops can pulse while a reset clears
  // them in turn, and a pulse into a buffer in replay writes a word into it.
  always_ff @(posedge cap_clk or negedge cap_rst_n) begin
    if (!cap_rst_n) begin
      write_enable <= '0;
      write_address <= '0;
    end else begin
      write_enable[0] <= smp_we && !smp_buf;
      write_enable[1] <= smp_we && smp_buf;
      write_address <= smp_addr;
    end
  end

  always_ff @(posedge cap_clk) begin
    write_data <= smp_data;
  end

  // Sample buffers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_read_enable <= '0;
    end else begin
      sample_read_enable[0] <= seq_adv && seq_rd && !seq_tail && !seq_sbuf;
      sample_read_enable[1] <= seq_adv && seq_rd && !seq_tail && seq_sbuf;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_sample_buffer
    tre_sample_ram u_ram (
      .write_clk    (cap_clk),
      .write_enable (write_enable[b]),
      .write_address(write_address),
      .write_data   (write_data),
      .read_clk     (core_clk),
      .read_enable  (sample_read_enable[b]),
      .read_address (read_address),
      .read_data    (sample_read_data[b])
    );
  end

  always_ff @(posedge common_clk) begin
    sample_word <= sample_read_data;
    buffer_delayed <= sample_buffer;
    buffer_selected <= buffer_delayed;
    tail_delayed <= tail_read;
    tail_selected <= tail_delayed;
    address_delayed <= read_address;
  end

  assign buffer_word = sample_word[buffer_selected];

  // Forward reads of addresses 499 to 511 are kept as the next window's tail
  always_ff @(posedge common_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_delayed <= 1'b0;
      tail_capture <= '0;
    end else begin
      capture_delayed <= read && !tail_read && !direction && read_address >= 9'd499;
      for (int k = 0; k < TAIL_LENGTH; k++) begin
        tail_capture[k] <= capture_delayed && address_delayed == 9'(499 + k);
      end
    end
  end

  // Phase buffers. A pass access takes the macro when a path read meets it in
  // the same cycle. Rows 512 to 514 are flops, and the macros never see them.
  // The enables are decoded a cycle ahead from the pass control's next state
  // and the incoming commands, so that each macro pin comes from a flop. A
  // first command reads step 0, which never accesses the buffer.
  for (genvar t = 0; t < TRACKS; t++) begin : g_phase_data
    assign phase_write_data[16*t+:16] = track_phase[t];
  end

  for (genvar b = 0; b < 2; b++) begin : g_phase_enable
    assign phase_pass_next[b] = seq_adv && !seq_first && phase_access_next && pass_bank_next == 1'(b)
                                && !phase_flop_row_next;
    assign phase_path_next[b] = reg_rd && reg_bank == 1'(b) && !reg_addr[9];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_pass <= '0;
      phase_enable <= '0;
      phase_port_write <= '0;
      phase_port_read <= '0;
    end else begin
      phase_pass <= phase_pass_next;
      phase_enable <= phase_pass_next | phase_path_next;
      for (int b = 0; b < 2; b++) begin
        phase_port_write[b] <= phase_pass_next[b] && phase_write_next;
        phase_port_read[b] <= (phase_pass_next[b] || phase_path_next[b]) && !(phase_pass_next[b] && phase_write_next);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_phase_buffer
    assign phase_port_address[b] = phase_pass[b] ? phase_address[8:0] : path_address[8:0];

    tre_phase_ram u_ram (
      .clk       (core_clk),
      .enable    (phase_enable[b]),
      .write     (phase_port_write[b]),
      .read      (phase_port_read[b]),
      .address   (phase_port_address[b]),
      .write_data(phase_write_data),
      .read_data (phase_read_data[b])
    );
  end

  always_ff @(posedge common_clk) begin
    phase_word <= phase_read_data;
  end

  always_ff @(posedge common_clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < EXTRA_ROWS; k++) begin
        if (phase_write && pass_bank == 1'(b) && phase_address == 10'(512 + k)) begin
          extra_rows[b][k] <= phase_write_data;
        end
      end
    end
  end

  // A pass read of a flop row is held like the macro output until the next
  // pass read, and is taken at the same tick as a macro read would be
  always_ff @(posedge common_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_extra <= 1'b0;
      pass_row <= '0;
      pass_extra_ready <= 1'b0;
      pass_row_ready <= '0;
    end else begin
      if (phase_access && !phase_write) begin
        pass_extra <= phase_address[9];
        pass_row <= phase_address[1:0];
      end
      pass_extra_ready <= pass_extra;
      pass_row_ready <= pass_row;
    end
  end

  assign stored_extra = pass_row_ready < 2'(EXTRA_ROWS) ? extra_rows[stored_bank][pass_row_ready] : '0;
  assign stored_word = pass_extra_ready ? stored_extra : phase_word[stored_bank];

  // Tracks
  for (genvar t = 0; t < TRACKS; t++) begin : g_track
    tre_track u_track (
      .clk            (track_clk[t]),
      .rst_n          (core_rst_n),
      .load_forward   (load_forward),
      .load_backward  (load_backward),
      .fresh          (fresh),
      .fill_sample    (fill_sample),
      .fill_tail      (fill_tail),
      .fill_reverse   (fill_reverse),
      .early_shift    (early_shift),
      .step           (step),
      .detect         (detect),
      .in_span         (track_in_span[t]),
      .save           (save),
      .slip           (slip),
      .buffer_word    (buffer_word[8*t+:8]),
      .tail_select    (tail_selected),
      .tail_index     (address_delayed[3:0]),
      .tail_capture   (tail_capture),
      .stored_phase   (stored_word[16*t+:16]),
      .velocity       (track_velocity[t]),
      .all_drop       (track_all_drop[t]),
      .lower_present  (lower_present[t]),
      .lower_usable   (lower_neighbor[t][16]),
      .lower_phase    (lower_neighbor[t][15:0]),
      .upper_present  (upper_present[t]),
      .upper_usable   (upper_neighbor[t][16]),
      .upper_phase    (upper_neighbor[t][15:0]),
      .slice_threshold(track_slice_threshold[t]),
      .drop_low       (track_drop_low[t]),
      .drop_high      (track_drop_high[t]),
      .kp_shift       (track_kp_shift[t]),
      .off_shift      (track_off_shift[t]),
      .phase          (track_phase[t]),
      .exchange       (exchange[t]),
      .error          (track_error[t]),
      .usable         (track_usable[t]),
      .dropout        (track_dropout[t]),
      .sample_out     (track_sample[t])
    );
  end

  // Neighbor exchange, second register
  always_ff @(posedge common_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lower_present_in <= 1'b0;
      upper_present_in <= 1'b0;
      for (int t = 0; t < TRACKS; t++) begin
        lower_neighbor[t] <= '0;
        upper_neighbor[t] <= '0;
      end
    end else begin
      lower_present_in <= nbr_lo_in[17];
      upper_present_in <= nbr_hi_in[17];
      for (int t = 0; t < TRACKS; t++) begin
        if (t == 0) begin
          lower_neighbor[t] <= nbr_lo_in[16:0];
        end else begin
          lower_neighbor[t] <= exchange[t-1];
        end
        if (t == TRACKS - 1) begin
          upper_neighbor[t] <= nbr_hi_in[16:0];
        end else begin
          upper_neighbor[t] <= exchange[t+1];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      lower_present[t] = t == 0 ? lower_present_in : 1'b1;
      upper_present[t] = t == TRACKS - 1 ? upper_present_in : 1'b1;
    end
  end

  assign nbr_lo_out = exchange[0];
  assign nbr_hi_out = exchange[TRACKS-1];

  // Velocity loop stage 2
  always_comb begin
    error_sum = '0;
    usable_count = '0;
    for (int t = 0; t < TRACKS; t++) begin
      if (track_usable[t]) begin
        error_sum = error_sum + 12'(track_error[t]);
        usable_count = usable_count + 3'd1;
      end
    end
  end

  always_ff @(posedge common_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      perr_sum <= '0;
      perr_cnt <= PERR_COUNT_START;
    end else if (first) begin
      perr_sum <= '0;
      perr_cnt <= PERR_COUNT_START;
    end else if (loop) begin
      perr_sum <= error_sum;
      perr_cnt <= usable_count;
    end
  end

  // Re-timed beat
  always_ff @(posedge common_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rt_valid <= 1'b0;
      rt_data <= '0;
      rt_dropout <= '0;
    end else begin
      rt_valid <= beat;
      if (beat) begin
        for (int t = 0; t < TRACKS; t++) begin
          rt_data[8*t+:8] <= track_sample[t];
          rt_dropout[t] <= track_dropout[t];
        end
      end
    end
  end

  // Path readback
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      path_read <= 1'b0;
      path_read_delayed <= 1'b0;
      path_read_ready <= 1'b0;
      reg_rvalid <= 1'b0;
    end else begin
      path_read <= reg_rd;
      path_read_delayed <= path_read;
      path_read_ready <= path_read_delayed;
      reg_rvalid <= path_read_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    path_bank <= reg_bank;
    path_address <= reg_addr;
    path_track <= reg_track;
    path_bank_delayed <= path_bank;
    path_track_delayed <= path_track;
    path_address_delayed <= path_address;
    path_bank_ready <= path_bank_delayed;
    path_track_ready <= path_track_delayed;
    path_address_ready <= path_address_delayed;
    path_word <= phase_read_data;
  end

  assign path_extra = path_address_ready[9];
  assign path_word_selected = path_word[path_bank_ready];

  // Rows 515 to 1023 read 0. The flop rows of the bank that a path read
  // targets do not change while it is read.
  always_comb begin
    path_extra_data = '0;
    for (int k = 0; k < EXTRA_ROWS; k++) begin
      if (path_address_ready == 10'(512 + k)) begin
        path_extra_data = extra_rows[path_bank_ready][k][16*path_track_ready+:16];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_rdata <= '0;
    end else if (path_read_ready) begin
      reg_rdata <= path_extra ? path_extra_data : path_word_selected[16*path_track_ready+:16];
    end
  end

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
