// Garua-TRE top level
module garua_tre (
  input  logic         clk_fast,
  input  logic         clk_slow,
  input  logic         scan_clk,
  input  logic         cap_clk,
  input  logic [127:0] cap_data,
  input  logic         cap_valid,
  output logic         det_clk,
  output logic [127:0] det_data,
  output logic [15:0]  det_dropout,
  output logic         det_valid,
  output logic         det_last,
  input  logic         det_ready,
  input  logic         ring_clk,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         core_rst_n,
  input  logic         cap_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [55:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [55:0]  scan_out
);

  logic         switched_clk;
  logic         slow_enable;
  logic         core_clk;
  logic         capture_clk;
  logic         register_clk;
  logic         core_reset_n;
  logic         capture_reset_n;
  logic         register_reset_n;

  logic [1:0]   full;
  logic [1:0]   held;
  logic         older;
  logic [1:0]   fresh;
  logic         overrun_toggle;
  logic         capture_alive;
  logic         smp_we;
  logic         smp_buf;
  logic [8:0]   smp_addr;
  logic [127:0] smp_data;

  logic         seq_adv;
  logic         seq_first;
  logic         seq_dir;
  logic         seq_rd;
  logic         seq_sbuf;
  logic [8:0]   seq_addr;
  logic         seq_tail;
  logic         seq_fresh;
  logic         seq_flush;
  logic         seq_pbank;
  logic [3:0]   seq_slip;
  logic         tick_adv;
  logic         tick_loop;
  logic         tick_first;
  logic         tick_backward;
  logic         tick_fresh;
  logic         tick_flush;
  logic         tick_span;
  logic [9:0]   tick_index;
  logic         tick_save;
  logic         tick_bank;
  logic         bank;
  logic         hold_active;
  logic         replaying;
  logic [15:0]  windows;
  logic [15:0]  held_window;
  logic         stop;

  logic [15:0]  vel_v;
  logic         vel_zero;
  logic [47:0]  perr_sum;
  logic [11:0]  perr_cnt;
  logic [9:0]   beats;
  logic [1:0][9:0] bank_beats;
  logic [3:0]   slip_next;
  logic [3:0]   slip_last;
  logic         path_read;
  logic         path_bank;
  logic [9:0]   path_addr;
  logic         path_valid;
  logic [31:0]  path_data;

  logic [3:0]   rt_valid;
  logic [127:0] rt_data;
  logic [15:0]  rt_dropout;

  logic         request;
  logic [2:0]   register_select;
  logic [4:0]   path_select;
  logic [9:0]   path_address;
  logic         acknowledge;
  logic [15:0]  core_data;
  logic         core_alive;
  logic         rate_slow;
  logic         hold;
  logic         flush;
  logic         flush_done;
  logic         flush_pending;
  logic [7:0]   ring_slice_th;
  logic [7:0]   ring_drop_lo;
  logic [7:0]   ring_drop_hi;
  logic [3:0]   ring_kp_shift;
  logic [3:0]   ring_ki_shift;
  logic [3:0]   ring_off_shift;
  logic [7:0]   slice_th;
  logic [7:0]   drop_lo;
  logic [7:0]   drop_hi;
  logic [3:0]   kp_shift;
  logic [3:0]   ki_shift;
  logic [3:0]   off_shift;
  logic [3:0]   reg_rd;
  logic         reg_bank;
  logic [9:0]   reg_addr;
  logic [1:0]   reg_track;
  logic [3:0]   reg_rvalid;
  logic [63:0]  reg_rdata;

  logic [16:0]  nbr_lo_out [4];
  logic [16:0]  nbr_hi_out [4];

  // Clocks
  tre_clock_switch u_clock_switch (
    .clk_fast   (clk_fast),
    .clk_slow   (clk_slow),
    .select_slow(rate_slow),
    .clk_out    (switched_clk),
    .slow_enable(slow_enable)
  );

  tre_clock_mux u_core_test_mux (
    .clk0  (switched_clk),
    .clk1  (scan_clk),
    .select(scan_mode),
    .clk   (core_clk)
  );

  tre_clock_mux u_capture_test_mux (
    .clk0  (cap_clk),
    .clk1  (scan_clk),
    .select(scan_mode),
    .clk   (capture_clk)
  );

  tre_clock_mux u_ring_test_mux (
    .clk0  (ring_clk),
    .clk1  (scan_clk),
    .select(scan_mode),
    .clk   (register_clk)
  );

  assign det_clk = core_clk;

  // Resets
  tre_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  tre_reset_sync u_capture_reset_sync (
    .clk      (capture_clk),
    .rst_n_in (cap_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(capture_reset_n)
  );

  tre_reset_sync u_ring_reset_sync (
    .clk      (register_clk),
    .rst_n_in (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(register_reset_n)
  );

  // Capture
  tre_capture u_capture (
    .clk           (capture_clk),
    .rst_n         (capture_reset_n),
    .port_rst_n    (cap_rst_n),
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .held          (held),
    .full          (full),
    .older         (older),
    .fresh         (fresh),
    .overrun_toggle(overrun_toggle),
    .alive         (capture_alive),
    .smp_we        (smp_we),
    .smp_buf       (smp_buf),
    .smp_addr      (smp_addr),
    .smp_data      (smp_data)
  );

  // Sequencer
  tre_sequencer u_sequencer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .full         (full),
    .older        (older),
    .fresh        (fresh),
    .hold         (hold),
    .flush        (flush),
    .stop         (stop),
    .slip         (slip_next),
    .beats        (beats),
    .held         (held),
    .flush_done   (flush_done),
    .flush_pending(flush_pending),
    .seq_adv      (seq_adv),
    .seq_first    (seq_first),
    .seq_dir      (seq_dir),
    .seq_rd       (seq_rd),
    .seq_sbuf     (seq_sbuf),
    .seq_addr     (seq_addr),
    .seq_tail     (seq_tail),
    .seq_fresh    (seq_fresh),
    .seq_flush    (seq_flush),
    .seq_pbank    (seq_pbank),
    .seq_slip     (seq_slip),
    .tick_adv     (tick_adv),
    .tick_loop    (tick_loop),
    .tick_first   (tick_first),
    .tick_backward(tick_backward),
    .tick_fresh   (tick_fresh),
    .tick_flush   (tick_flush),
    .tick_span    (tick_span),
    .tick_index   (tick_index),
    .tick_save    (tick_save),
    .tick_bank    (tick_bank),
    .bank         (bank),
    .hold_active  (hold_active),
    .replaying    (replaying),
    .windows      (windows),
    .held_window  (held_window)
  );

  // Velocity loop
  tre_velocity u_velocity (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .tick_adv     (tick_adv),
    .tick_loop    (tick_loop),
    .tick_first   (tick_first),
    .tick_backward(tick_backward),
    .tick_fresh   (tick_fresh),
    .tick_flush   (tick_flush),
    .tick_span    (tick_span),
    .tick_index   (tick_index),
    .tick_save    (tick_save),
    .tick_bank    (tick_bank),
    .ki_shift     (ki_shift),
    .perr_sum     (perr_sum),
    .perr_cnt     (perr_cnt),
    .path_read    (path_read),
    .path_bank    (path_bank),
    .path_addr    (path_addr),
    .path_valid   (path_valid),
    .path_data    (path_data),
    .vel_v        (vel_v),
    .vel_zero     (vel_zero),
    .beats        (beats),
    .bank_beats   (bank_beats),
    .slip_next    (slip_next),
    .slip_last    (slip_last)
  );

  // Result path
  tre_result u_result (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .tick_adv   (tick_adv),
    .tick_first (tick_first),
    .tick_fresh (tick_fresh),
    .beats      (beats),
    .rt_valid   (rt_valid),
    .rt_data    (rt_data),
    .rt_dropout (rt_dropout),
    .det_ready  (det_ready),
    .det_data   (det_data),
    .det_dropout(det_dropout),
    .det_valid  (det_valid),
    .det_last   (det_last),
    .stop       (stop)
  );

  // Register ring
  tre_ring_node u_ring_node (
    .clk            (register_clk),
    .rst_n          (register_reset_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .request        (request),
    .register_select(register_select),
    .path_select    (path_select),
    .path_address   (path_address),
    .acknowledge    (acknowledge),
    .core_data      (core_data),
    .core_alive     (core_alive),
    .rate_slow      (rate_slow),
    .hold           (hold),
    .flush          (flush),
    .flush_done     (flush_done),
    .slice_th       (ring_slice_th),
    .drop_lo        (ring_drop_lo),
    .drop_hi        (ring_drop_hi),
    .kp_shift       (ring_kp_shift),
    .ki_shift       (ring_ki_shift),
    .off_shift      (ring_off_shift)
  );

  tre_config_copy u_config_copy (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .replaying     (replaying),
    .ring_slice_th (ring_slice_th),
    .ring_drop_lo  (ring_drop_lo),
    .ring_drop_hi  (ring_drop_hi),
    .ring_kp_shift (ring_kp_shift),
    .ring_ki_shift (ring_ki_shift),
    .ring_off_shift(ring_off_shift),
    .slice_th      (slice_th),
    .drop_lo       (drop_lo),
    .drop_hi       (drop_hi),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .off_shift     (off_shift)
  );

  tre_register_core u_register_core (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (request),
    .register_select(register_select),
    .path_select    (path_select),
    .path_address   (path_address),
    .acknowledge    (acknowledge),
    .read_data      (core_data),
    .alive          (core_alive),
    .slow_enable    (slow_enable),
    .hold_active    (hold_active),
    .replaying      (replaying),
    .flush_pending  (flush_pending),
    .bank           (bank),
    .held_window    (held_window),
    .windows        (windows),
    .slip           (slip_last),
    .bank_beats     (bank_beats),
    .overrun_toggle (overrun_toggle),
    .capture_alive  (capture_alive),
    .reg_rd         (reg_rd),
    .reg_bank       (reg_bank),
    .reg_addr       (reg_addr),
    .reg_track      (reg_track),
    .reg_rvalid     (reg_rvalid),
    .reg_rdata      (reg_rdata),
    .path_read      (path_read),
    .path_bank      (path_bank),
    .path_addr      (path_addr),
    .path_valid     (path_valid),
    .path_data      (path_data)
  );

  // Partitions
  // Neighbor ports join partition edges directly, flop to flop. The outer
  // ends read zero, which marks the neighbor as absent.
  tre_partition u_part0 (
    .core_clk     (core_clk),
    .cap_clk      (capture_clk),
    .core_rst_n   (core_reset_n),
    .cap_rst_n    (capture_reset_n),
    .smp_we       (smp_we),
    .smp_buf      (smp_buf),
    .smp_addr     (smp_addr),
    .smp_data     (smp_data[31:0]),
    .seq_adv      (seq_adv),
    .seq_first    (seq_first),
    .seq_dir      (seq_dir),
    .seq_rd       (seq_rd),
    .seq_sbuf     (seq_sbuf),
    .seq_addr     (seq_addr),
    .seq_tail     (seq_tail),
    .seq_fresh    (seq_fresh),
    .seq_flush    (seq_flush),
    .seq_pbank    (seq_pbank),
    .seq_slip     (seq_slip),
    .vel_v        (vel_v),
    .vel_zero     (vel_zero),
    .perr_sum     (perr_sum[11:0]),
    .perr_cnt     (perr_cnt[2:0]),
    .rt_valid     (rt_valid[0]),
    .rt_data      (rt_data[31:0]),
    .rt_dropout   (rt_dropout[3:0]),
    .reg_slice_th (slice_th),
    .reg_drop_lo  (drop_lo),
    .reg_drop_hi  (drop_hi),
    .reg_kp_shift (kp_shift),
    .reg_off_shift(off_shift),
    .reg_rd       (reg_rd[0]),
    .reg_bank     (reg_bank),
    .reg_addr     (reg_addr),
    .reg_track    (reg_track),
    .reg_rvalid   (reg_rvalid[0]),
    .reg_rdata    (reg_rdata[15:0]),
    .nbr_lo_in    (18'd0),
    .nbr_lo_out   (nbr_lo_out[0]),
    .nbr_hi_in    ({1'b1, nbr_lo_out[1]}),
    .nbr_hi_out   (nbr_hi_out[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[10:0]),
    .scan_out     (scan_out[10:0])
  );

  tre_partition u_part1 (
    .core_clk     (core_clk),
    .cap_clk      (capture_clk),
    .core_rst_n   (core_reset_n),
    .cap_rst_n    (capture_reset_n),
    .smp_we       (smp_we),
    .smp_buf      (smp_buf),
    .smp_addr     (smp_addr),
    .smp_data     (smp_data[63:32]),
    .seq_adv      (seq_adv),
    .seq_first    (seq_first),
    .seq_dir      (seq_dir),
    .seq_rd       (seq_rd),
    .seq_sbuf     (seq_sbuf),
    .seq_addr     (seq_addr),
    .seq_tail     (seq_tail),
    .seq_fresh    (seq_fresh),
    .seq_flush    (seq_flush),
    .seq_pbank    (seq_pbank),
    .seq_slip     (seq_slip),
    .vel_v        (vel_v),
    .vel_zero     (vel_zero),
    .perr_sum     (perr_sum[23:12]),
    .perr_cnt     (perr_cnt[5:3]),
    .rt_valid     (rt_valid[1]),
    .rt_data      (rt_data[63:32]),
    .rt_dropout   (rt_dropout[7:4]),
    .reg_slice_th (slice_th),
    .reg_drop_lo  (drop_lo),
    .reg_drop_hi  (drop_hi),
    .reg_kp_shift (kp_shift),
    .reg_off_shift(off_shift),
    .reg_rd       (reg_rd[1]),
    .reg_bank     (reg_bank),
    .reg_addr     (reg_addr),
    .reg_track    (reg_track),
    .reg_rvalid   (reg_rvalid[1]),
    .reg_rdata    (reg_rdata[31:16]),
    .nbr_lo_in    ({1'b1, nbr_hi_out[0]}),
    .nbr_lo_out   (nbr_lo_out[1]),
    .nbr_hi_in    ({1'b1, nbr_lo_out[2]}),
    .nbr_hi_out   (nbr_hi_out[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[21:11]),
    .scan_out     (scan_out[21:11])
  );

  tre_partition u_part2 (
    .core_clk     (core_clk),
    .cap_clk      (capture_clk),
    .core_rst_n   (core_reset_n),
    .cap_rst_n    (capture_reset_n),
    .smp_we       (smp_we),
    .smp_buf      (smp_buf),
    .smp_addr     (smp_addr),
    .smp_data     (smp_data[95:64]),
    .seq_adv      (seq_adv),
    .seq_first    (seq_first),
    .seq_dir      (seq_dir),
    .seq_rd       (seq_rd),
    .seq_sbuf     (seq_sbuf),
    .seq_addr     (seq_addr),
    .seq_tail     (seq_tail),
    .seq_fresh    (seq_fresh),
    .seq_flush    (seq_flush),
    .seq_pbank    (seq_pbank),
    .seq_slip     (seq_slip),
    .vel_v        (vel_v),
    .vel_zero     (vel_zero),
    .perr_sum     (perr_sum[35:24]),
    .perr_cnt     (perr_cnt[8:6]),
    .rt_valid     (rt_valid[2]),
    .rt_data      (rt_data[95:64]),
    .rt_dropout   (rt_dropout[11:8]),
    .reg_slice_th (slice_th),
    .reg_drop_lo  (drop_lo),
    .reg_drop_hi  (drop_hi),
    .reg_kp_shift (kp_shift),
    .reg_off_shift(off_shift),
    .reg_rd       (reg_rd[2]),
    .reg_bank     (reg_bank),
    .reg_addr     (reg_addr),
    .reg_track    (reg_track),
    .reg_rvalid   (reg_rvalid[2]),
    .reg_rdata    (reg_rdata[47:32]),
    .nbr_lo_in    ({1'b1, nbr_hi_out[1]}),
    .nbr_lo_out   (nbr_lo_out[2]),
    .nbr_hi_in    ({1'b1, nbr_lo_out[3]}),
    .nbr_hi_out   (nbr_hi_out[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[32:22]),
    .scan_out     (scan_out[32:22])
  );

  tre_partition u_part3 (
    .core_clk     (core_clk),
    .cap_clk      (capture_clk),
    .core_rst_n   (core_reset_n),
    .cap_rst_n    (capture_reset_n),
    .smp_we       (smp_we),
    .smp_buf      (smp_buf),
    .smp_addr     (smp_addr),
    .smp_data     (smp_data[127:96]),
    .seq_adv      (seq_adv),
    .seq_first    (seq_first),
    .seq_dir      (seq_dir),
    .seq_rd       (seq_rd),
    .seq_sbuf     (seq_sbuf),
    .seq_addr     (seq_addr),
    .seq_tail     (seq_tail),
    .seq_fresh    (seq_fresh),
    .seq_flush    (seq_flush),
    .seq_pbank    (seq_pbank),
    .seq_slip     (seq_slip),
    .vel_v        (vel_v),
    .vel_zero     (vel_zero),
    .perr_sum     (perr_sum[47:36]),
    .perr_cnt     (perr_cnt[11:9]),
    .rt_valid     (rt_valid[3]),
    .rt_data      (rt_data[127:96]),
    .rt_dropout   (rt_dropout[15:12]),
    .reg_slice_th (slice_th),
    .reg_drop_lo  (drop_lo),
    .reg_drop_hi  (drop_hi),
    .reg_kp_shift (kp_shift),
    .reg_off_shift(off_shift),
    .reg_rd       (reg_rd[3]),
    .reg_bank     (reg_bank),
    .reg_addr     (reg_addr),
    .reg_track    (reg_track),
    .reg_rvalid   (reg_rvalid[3]),
    .reg_rdata    (reg_rdata[63:48]),
    .nbr_lo_in    ({1'b1, nbr_hi_out[2]}),
    .nbr_lo_out   (nbr_lo_out[3]),
    .nbr_hi_in    (18'd0),
    .nbr_hi_out   (nbr_hi_out[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[43:33]),
    .scan_out     (scan_out[43:33])
  );

  // Top chains are stitched in the flow
  assign scan_out[55:44] = 12'd0;

endmodule
