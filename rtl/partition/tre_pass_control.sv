// Pass tick counter, window span and step decode.
// The counter runs on the gated clock, so it counts ticks. The tick that
// carries the first command is read step 0, and the counter stops at 538 until
// the next first command. In the forward pass the partition's own copy of the
// common phase decides which loop steps lie inside the window's span, and the
// count of those steps is the window's beat count N, which the backward pass
// then uses for its span, its stored phase rows and its beats.
module tre_pass_control (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               first,
  input  logic               direction,
  input  logic               bank,
  input  logic               fresh,
  input  logic               flush,
  input  logic signed [3:0]  slip,
  input  logic signed [15:0] velocity,
  output logic               load_forward,
  output logic               load_backward,
  output logic               fill_sample,
  output logic               fill_tail,
  output logic               fill_reverse,
  output logic               early_shift,
  output logic               step,
  output logic               loop,
  output logic               detect,
  output logic               save,
  output logic               beat,
  output logic [3:0]         track_in_span,
  output logic               pass_bank,
  output logic               stored_bank,
  output logic               phase_access,
  output logic               phase_write,
  output logic [9:0]         phase_address,
  input  logic               advance,
  output logic               phase_access_next,
  output logic               phase_write_next,
  output logic               pass_bank_next,
  output logic               phase_flop_row_next
);

  localparam logic [9:0] PASS_TICKS = 10'd538;
  localparam logic [9:0] LAST_STEP_TICK = 10'd520;
  localparam logic [9:0] STORED_READ_TICK = 10'd526;
  localparam logic [9:0] SAVE_TICK = 10'd530;

  logic [9:0] count;
  logic [9:0] read_step;
  logic       backward;
  logic       window_fresh;
  logic       fill;
  logic       phase_read;

  logic signed [19:0] common_phase;
  logic signed [19:0] common_phase_start;
  logic signed [23:0] span_end;
  logic signed [23:0] distance_start;
  logic signed [23:0] distance_step;
  logic signed [23:0] distance_next;
  logic signed [23:0] distance;
  logic               in_span_next;
  logic [9:0]         beats;
  logic               in_span;
  logic [9:0]         count_step;
  logic [9:0]         beats_step;
  logic [9:0]         count_next;
  logic [9:0]         beats_next;
  logic               backward_next;
  logic               in_span_ahead;
  logic               step_ahead;
  logic               read_ahead;
  logic [9:0]         address_ahead;

  assign read_step = first ? 10'd0 : count;
  assign count_step = read_step < PASS_TICKS ? read_step + 10'd1 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= PASS_TICKS;
    end else begin
      count <= count_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward <= 1'b0;
      pass_bank <= 1'b0;
    end else if (first) begin
      backward <= direction;
      pass_bank <= bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_fresh <= 1'b0;
    end else if (load_forward) begin
      window_fresh <= fresh;
    end
  end

  // Step decode
  assign load_forward = first && !direction;
  assign load_backward = first && direction;
  assign fill = read_step == 10'd2;
  assign fill_sample = fill && !backward && window_fresh;
  assign fill_tail = fill && !backward && !window_fresh;
  assign fill_reverse = fill && backward;
  assign early_shift = read_step >= 10'd3 && read_step <= 10'd8;
  assign step = read_step >= 10'd6 && read_step <= LAST_STEP_TICK;
  assign loop = read_step >= 10'd6 && read_step < PASS_TICKS;
  assign detect = read_step >= 10'd9 && read_step <= LAST_STEP_TICK + 10'd3;
  assign save = !backward && read_step == SAVE_TICK;
  assign beat = backward && read_step >= 10'd10 && read_step < beats + 10'd10;

  // Common phase. It follows the velocity over the steps inside the span and
  // is carried to the next window less the slip.
  assign common_phase_start = fresh ? 20'sd0 : common_phase - (20'(slip) <<< 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common_phase <= '0;
    end else if (load_forward) begin
      common_phase <= common_phase_start;
    end else if (step && !backward && in_span) begin
      common_phase <= common_phase + 20'(velocity);
    end
  end

  // Span. Step c lies inside the span when 4096 c + Q[c] < 4096 E - 2048, so
  // we keep the distance D[c] = Q[c] + 2048 + 4096 (c - E), which grows by
  // v + 4096 a step, and test its sign. The backward pass starts at -4096 N
  // and takes its first N steps. A pass stops at 515 steps.
  assign span_end = flush ? 24'sd8 : 24'sd512;
  assign distance_start = 24'(common_phase_start) + 24'sd2048 - (span_end <<< 12);

  always_comb begin
    if (!step) begin
      distance_step = '0;
    end else if (backward) begin
      distance_step = 24'sd4096;
    end else begin
      distance_step = 24'(velocity) + 24'sd4096;
    end
  end

  assign distance_next = distance + distance_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
    end else if (load_forward) begin
      distance <= distance_start;
    end else if (load_backward) begin
      distance <= -($signed({14'd0, beats}) <<< 12);
    end else begin
      distance <= distance_next;
    end
  end

  always_comb begin
    if (read_step >= LAST_STEP_TICK || (step && !in_span)) begin
      in_span_next = 1'b0;
    end else begin
      in_span_next = distance_next < 0;
    end
  end

  // One copy for the partition's own use and one for each track, so that no
  // register drives the loop updates of four tracks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_span <= 1'b0;
      track_in_span <= '0;
    end else begin
      in_span <= in_span_next;
      track_in_span <= {4{in_span_next}};
    end
  end

  // Beat count of the forward pass
  always_comb begin
    if (load_forward) begin
      beats_step = '0;
    end else if (step && !backward && in_span) begin
      beats_step = read_step - 10'd5;
    end else begin
      beats_step = beats;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats <= '0;
    end else begin
      beats <= beats_step;
    end
  end

  // Phase buffer access. The backward start takes the stored phase of step
  // N - 1, which a forward drain tick reads back so that it waits in the read
  // register.
  assign stored_bank = first ? bank : pass_bank;
  assign phase_write = !backward && step && in_span;
  assign phase_read = backward ? (read_step >= 10'd4 && read_step < beats + 10'd4) : read_step == STORED_READ_TICK;
  assign phase_access = phase_write || phase_read;

  always_comb begin
    if (backward) begin
      phase_address = beats + 10'd3 - read_step;
    end else if (read_step == STORED_READ_TICK) begin
      phase_address = beats - 10'd1;
    end else begin
      phase_address = read_step - 10'd6;
    end
  end

  // Buffer access of the next core cycle, for the partition's enable flops.
  // The gated clock ticks at the next edge only while advance is high, and a
  // first command at the next cycle reads step 0, which the partition decodes.
  assign count_next = advance ? count_step : count;
  assign beats_next = advance ? beats_step : beats;
  assign backward_next = advance && first ? direction : backward;
  assign pass_bank_next = advance && first ? bank : pass_bank;
  assign in_span_ahead = advance ? in_span_next : in_span;
  assign step_ahead = count_next >= 10'd6 && count_next <= LAST_STEP_TICK;
  assign read_ahead = backward_next ? (count_next >= 10'd4 && count_next < beats_next + 10'd4)
                                    : count_next == STORED_READ_TICK;
  assign phase_write_next = !backward_next && step_ahead && in_span_ahead;
  assign phase_access_next = phase_write_next || read_ahead;

  always_comb begin
    if (backward_next) begin
      address_ahead = beats_next + 10'd3 - count_next;
    end else if (count_next == STORED_READ_TICK) begin
      address_ahead = beats_next - 10'd1;
    end else begin
      address_ahead = count_next - 10'd6;
    end
  end

  assign phase_flop_row_next = address_ahead[9];

endmodule
