// Common velocity loop, stages 3 to 6, with the common phase Q, the span
// test and the velocity buffers. Stages 3 to 5 load their start values at a
// pass's first tick and advance at loop steps, while stage 6 and the top's
// copy of stage 7 advance at every tick. In the forward pass Q follows the
// velocity while the output step lies inside the window's span, and the
// first step outside gives the beat count N, which freezes Q and sets the
// next window's slip 512 - N. {K, V} is recorded for the steps inside.
module tre_velocity (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tick_adv,
  input  logic        tick_loop,
  input  logic        tick_first,
  input  logic        tick_backward,
  input  logic        tick_fresh,
  input  logic        tick_flush,
  input  logic        tick_span,
  input  logic [9:0]  tick_index,
  input  logic        tick_save,
  input  logic        tick_bank,
  input  logic [3:0]  ki_shift,
  input  logic [47:0] perr_sum,
  input  logic [11:0] perr_cnt,
  input  logic        path_read,
  input  logic        path_bank,
  input  logic [9:0]  path_addr,
  output logic        path_valid,
  output logic [31:0] path_data,
  output logic [15:0] vel_v,
  output logic        vel_zero,
  output logic [9:0]  beats,
  output logic [1:0][9:0] bank_beats,
  output logic [3:0]  slip_next,
  output logic [3:0]  slip_last
);

  localparam logic signed [23:0] VMax = 24'sh7FFFFF;
  localparam logic signed [23:0] VMin = -24'sh800000;
  localparam logic signed [22:0] SpanEnd = 23'sd2095104;
  localparam logic signed [22:0] FlushSpanEnd = 23'sd30720;
  localparam logic [9:0] LastBeats = 10'd515;

  logic               tick_clk;
  logic               loop_clk;
  logic [11:0]        received_sum [4];
  logic [2:0]         received_count [4];
  logic               received_start;
  logic signed [28:0] error_sum;
  logic [4:0]         usable;
  logic signed [38:0] velocity;
  logic signed [23:0] velocity_value;
  logic               no_usable;
  logic signed [15:0] velocity_copy;
  logic signed [19:0] phase;
  logic signed [23:0] saved_velocity;
  logic signed [19:0] saved_phase;
  logic [3:0]         slip;
  logic               span_open;
  logic signed [22:0] span_position;
  logic               within_span;
  logic               record;
  logic signed [13:0] sum_next;
  logic [4:0]         usable_next;
  logic signed [28:0] error_step;
  // The send value drops the low byte
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] velocity_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] velocity_send;
  logic signed [39:0] velocity_sum;
  logic signed [23:0] velocity_limited;
  logic signed [19:0] phase_start;
  logic [1:0]         ram_write;
  logic [1:0]         ram_read;
  logic [8:0]         ram_addr [2];
  logic [31:0]        ram_wdata;
  logic [31:0]        ram_rdata [2];
  logic [1:0][2:0]    row_write;
  logic [31:0]        rows [2][3];
  logic [2:0]         read_pipe;
  logic [2:0]         read_bank_pipe;
  logic [2:0]         row_pipe;
  logic [1:0]         row_select [2];
  logic [31:0]        row_data;

  // Clock gates
  tre_clock_gate u_tick_gate (
    .clk        (clk),
    .enable     (tick_adv),
    .test_enable(scan_en),
    .gated_clk  (tick_clk)
  );

  tre_clock_gate u_loop_gate (
    .clk        (clk),
    .enable     (tick_loop),
    .test_enable(scan_en),
    .gated_clk  (loop_clk)
  );

  // Stage 3: receive
  // The receive registers take the ports directly. Their start value of
  // zero errors from four usable tracks comes from received_start, which is
  // set at the first tick and cleared at the first loop step.
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        received_sum[p] <= 12'd0;
        received_count[p] <= 3'd0;
      end
      received_start <= 1'b1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        received_sum[p] <= perr_sum[12*p+:12];
        received_count[p] <= perr_cnt[3*p+:3];
      end
      received_start <= tick_first;
    end
  end

  // Stage 4: four-input sum
  always_comb begin
    sum_next = 14'sd0;
    usable_next = 5'd0;
    for (int p = 0; p < 4; p++) begin
      sum_next = sum_next + 14'(signed'(received_sum[p]));
      usable_next = usable_next + 5'(received_count[p]);
    end
    if (received_start) begin
      sum_next = 14'sd0;
      usable_next = 5'd16;
    end
  end

  // The sum is kept already scaled by KI_SHIFT, which is static while a
  // window is replayed, to take the shifter out of the integrator's path.
  // It keeps 15 bits below the velocity's LSB, where the integrator carries
  // the remainder of each step. Rounding each step instead would bias the
  // velocity by a fraction of an LSB, which the tracks take up but Q does
  // not, and the tracks would drift away from the common phase.
  assign error_step = (29'(sum_next) <<< 15) >>> ki_shift;

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum <= 29'sd0;
      usable <= 5'd16;
    end else if (tick_first) begin
      error_sum <= 29'sd0;
      usable <= 5'd16;
    end else begin
      error_sum <= error_step;
      usable <= usable_next;
    end
  end

  // Stage 5: integrator
  // Only the velocity saturates. The remainder below it goes on as if it
  // had not, and a pass starts with none.
  assign velocity_sum = 40'(velocity) + 40'(error_sum);
  assign velocity_limited = velocity_sum[39] != velocity_sum[38] ? (velocity_sum[39] ? VMin : VMax) : velocity_sum[38:15];
  assign velocity_value = velocity[38:15];

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      velocity <= 39'sd0;
      no_usable <= 1'b0;
    end else if (tick_first) begin
      velocity <= {tick_fresh && !tick_backward ? 24'sd0 : saved_velocity, 15'd0};
      no_usable <= 1'b0;
    end else begin
      velocity <= {velocity_limited, velocity_sum[14:0]};
      no_usable <= usable == 5'd0;
    end
  end

  assign velocity_rounded = 25'(velocity_value) + 25'sd128;
  assign velocity_send = velocity_rounded[24:8];

  // Stage 6 and the top's copy of stage 7
  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      vel_v <= 16'd0;
      vel_zero <= 1'b0;
      velocity_copy <= 16'sd0;
    end else begin
      vel_v <= velocity_send > 17'sd32767 ? 16'h7FFF : velocity_send[15:0];
      vel_zero <= no_usable;
      velocity_copy <= vel_v;
    end
  end

  // Common phase, span and forward end state
  // Step c is inside the span while 4096 c + Q[c] < 4096 E - 2048, with
  // E = 512, or 8 for the flush window. Step 515 closes the span at the
  // latest. A fresh window starts from Q = 0 and slip 0.
  assign span_position = signed'({1'b0, tick_index, 12'd0}) + 23'(phase);
  assign within_span = tick_index != LastBeats && span_position < (tick_flush ? FlushSpanEnd : SpanEnd);
  assign record = tick_span && span_open && within_span;
  assign phase_start = saved_phase - signed'({{4{slip[3]}}, slip, 12'd0});

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 20'sd0;
      span_open <= 1'b0;
      beats <= 10'd512;
      bank_beats <= '0;
      saved_velocity <= 24'sd0;
      saved_phase <= 20'sd0;
      slip_last <= 4'd0;
    end else begin
      if (tick_first && !tick_backward) begin
        phase <= tick_fresh ? 20'sd0 : phase_start;
        slip_last <= tick_fresh ? 4'd0 : slip;
        span_open <= 1'b1;
      end else if (record) begin
        phase <= phase + 20'(velocity_copy);
      end else if (tick_span && span_open) begin
        span_open <= 1'b0;
        beats <= tick_index;
        bank_beats[tick_bank] <= tick_index;
      end
      if (tick_save) begin
        saved_velocity <= velocity_value;
        saved_phase <= phase;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip <= 4'd0;
    end else begin
      slip <= 4'(10'd512 - beats);
    end
  end

  assign slip_next = slip;

  // Velocity buffers
  // A forward pass writes only the bank of its window and path reads go to
  // the other bank, so the two never meet on one macro. Rows 512 to 514 are
  // flops, cleared by the core reset, and path rows above 514 read zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write <= 2'b00;
      ram_read <= 2'b00;
      ram_addr[0] <= 9'd0;
      ram_addr[1] <= 9'd0;
      row_write <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ram_write[b] <= record && tick_bank == b[0] && !tick_index[9];
        ram_read[b] <= path_read && path_bank == b[0] && !path_addr[9] && !(record && tick_bank == b[0]);
        ram_addr[b] <= record && tick_bank == b[0] ? tick_index[8:0] : path_addr[8:0];
        for (int k = 0; k < 3; k++) begin
          row_write[b][k] <= record && tick_bank == b[0] && tick_index == 10'd512 + 10'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_wdata <= {3'b000, usable, velocity_value};
  end

  tre_velocity_ram u_bank0 (
    .clk  (clk),
    .write(ram_write[0]),
    .read (ram_read[0]),
    .addr (ram_addr[0]),
    .wdata(ram_wdata),
    .rdata(ram_rdata[0])
  );

  tre_velocity_ram u_bank1 (
    .clk  (clk),
    .write(ram_write[1]),
    .read (ram_read[1]),
    .addr (ram_addr[1]),
    .wdata(ram_wdata),
    .rdata(ram_rdata[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 3; k++) begin
          rows[b][k] <= 32'd0;
        end
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 3; k++) begin
          if (row_write[b][k]) begin
            rows[b][k] <= ram_wdata;
          end
        end
      end
    end
  end

  // Path read
  // The flop rows are read in step with the macros' read register, so every
  // path row answers after the same three cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 3'b000;
      read_bank_pipe <= 3'b000;
      row_pipe <= 3'b000;
      row_select[0] <= 2'd0;
      row_select[1] <= 2'd0;
    end else begin
      read_pipe <= {read_pipe[1:0], path_read};
      read_bank_pipe <= {read_bank_pipe[1:0], path_bank};
      row_pipe <= {row_pipe[1:0], path_addr[9]};
      row_select[0] <= path_addr[9:2] == 8'h80 ? path_addr[1:0] : 2'd3;
      row_select[1] <= row_select[0];
    end
  end

  always_ff @(posedge clk) begin
    case (row_select[1])
      2'd0: row_data <= rows[read_bank_pipe[1]][0];
      2'd1: row_data <= rows[read_bank_pipe[1]][1];
      2'd2: row_data <= rows[read_bank_pipe[1]][2];
      default: row_data <= 32'd0;
    endcase
  end

  assign path_valid = read_pipe[2];
  assign path_data = row_pipe[2] ? row_data : read_bank_pipe[2] ? ram_rdata[1] : ram_rdata[0];

endmodule
