// Result path. The receive registers take the partitions' rt_ ports at
// every tick, and a beat received at a tick enters the output FIFO in the
// next cycle, marked last when it is beat N - 1 of its window. A fresh
// window's last 8 beats are its lead-in ahead of sample 0 and are dropped
// here, so its last beat is N - 9. The FIFO holds eight beats, the det_
// output registers and seven behind them, and asks the sequencer to stop
// ticking early enough that it never overflows.
module tre_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tick_adv,
  input  logic         tick_first,
  input  logic         tick_fresh,
  input  logic [9:0]   beats,
  input  logic [3:0]   rt_valid,
  input  logic [127:0] rt_data,
  input  logic [15:0]  rt_dropout,
  input  logic         det_ready,
  output logic [127:0] det_data,
  output logic [15:0]  det_dropout,
  output logic         det_valid,
  output logic         det_last,
  output logic         stop
);

  localparam int Depth = 7;

  // Stop threshold
  // A tick decided by the sequencer in cycle k is on seq_adv in k+1, in the
  // tick registers in k+2, in the receive registers in k+3 and in the level
  // in k+4. The sequencer sees stop, registered from the level, in the cycle
  // after that. So when it decides in cycle k, the ticks of k-4 to k can
  // still each add a beat that stop has not shown, five beats in all, and
  // it may only tick while the level is at most 8 - 5 = 3.
  localparam logic [3:0] StopLevel = 4'd4;

  logic         tick_clk;
  logic         received_new;
  logic [3:0]   received_valid;
  logic [127:0] received_data;
  logic [15:0]  received_dropout;
  logic [9:0]   beat;
  logic [9:0]   kept;
  logic         arrive;
  logic         last;
  logic [144:0] store [Depth];
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [2:0]   store_count;
  logic         push;
  logic         pop;
  logic         load_output;
  logic         from_store;
  logic         bypass;
  logic         store_push;
  logic [3:0]   level;

  // Receive registers
  tre_clock_gate u_tick_gate (
    .clk        (clk),
    .enable     (tick_adv),
    .test_enable(scan_en),
    .gated_clk  (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      received_valid <= 4'd0;
    end else begin
      received_valid <= rt_valid;
    end
  end

  always_ff @(posedge tick_clk) begin
    received_data <= rt_data;
    received_dropout <= rt_dropout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_new <= 1'b0;
    end else begin
      received_new <= tick_adv;
    end
  end

  // Beat count
  // Beats are counted from each pass's first tick. Every beat of a pass
  // arrives before the next pass starts, because the pass ends 20 ticks
  // after its last read.
  assign arrive = received_new && received_valid == 4'hF;
  assign kept = tick_fresh ? beats - 10'd8 : beats;
  assign push = arrive && beat < kept;
  assign last = beat == kept - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 10'd0;
    end else if (tick_adv && tick_first) begin
      beat <= 10'd0;
    end else if (arrive) begin
      beat <= beat + 10'd1;
    end
  end

  // FIFO control
  // det_ready is used as it arrives, because a beat transfers on the very
  // edge at which det_valid and det_ready are both high.
  assign pop = det_valid && det_ready;
  assign load_output = pop || !det_valid;
  assign from_store = load_output && store_count != 3'd0;
  assign bypass = load_output && store_count == 3'd0 && push;
  assign store_push = push && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      store_count <= 3'd0;
      stop <= 1'b0;
    end else begin
      if (load_output) begin
        det_valid <= from_store || push;
      end
      if (from_store) begin
        read_pointer <= read_pointer == 3'(Depth - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      if (store_push) begin
        write_pointer <= write_pointer == 3'(Depth - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      store_count <= store_count + 3'(store_push) - 3'(from_store);
      stop <= level >= StopLevel;
    end
  end

  assign level = 4'(det_valid) + 4'(store_count);

  // FIFO data
  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_pointer] <= {last, received_dropout, received_data};
    end
    if (from_store) begin
      {det_dropout, det_data} <= store[read_pointer][143:0];
    end else if (bypass) begin
      {det_dropout, det_data} <= {received_dropout, received_data};
    end
  end

  // det_last falls with det_valid, so that it is never seen without a beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_last <= 1'b0;
    end else if (load_output) begin
      det_last <= from_store ? store[read_pointer][144] : push && last;
    end
  end

endmodule
