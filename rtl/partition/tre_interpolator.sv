// Lagrange interpolator of one track, three ticks deep.
// The first tick clamps the phase to four samples either way, takes the tap
// samples from the delay line by the whole sample and a coefficient row by the
// 6-bit fraction, and Booth-recodes the taps that always lie in the line. The
// second tick reduces their products to a sum and a carry row. A tap that can
// lie ahead of the line takes the newest sample in the second tick and is
// multiplied in the third, which also adds, rounds and clamps. This keeps the
// read data, which comes from the buffer flops at the macros, out of the
// reduction tree.
module tre_interpolator
  import tre_pkg::*;
(
  input  logic                               clk,
  input  logic signed [15:0]                 phase,
  input  logic        [LINE_LENGTH-1:0][7:0] line,
  input  logic        [7:0]                  newest,
  output logic signed [7:0]                  sample
);

  localparam coefficient_table_t COEFFICIENTS = coefficient_table();
  localparam int ROWS = 4 * EARLY_TAPS + 1;

  logic signed [14:0] clamped;
  logic signed [2:0]  whole;
  logic        [5:0]  fraction;

  logic [INTERP_TAPS-1:0][7:0] tap_next;
  logic [INTERP_TAPS-1:0]      next_late;
  logic [INTERP_TAPS-1:0]      next_later;
  logic [2:0]                  negative_count;

  logic [INTERP_TAPS-1:0][11:0]      coefficient_q;
  booth_digits_t [EARLY_TAPS-1:0]    digits_q;
  logic [2:0]                        negative_count_q;

  logic [ROWS-1:0][21:0] rows;
  logic [21:0]           partial_sum;
  logic [21:0]           partial_carry;
  logic [21:0]           partial_sum_q;
  logic [21:0]           partial_carry_q;
  logic signed [21:0]    sum;
  logic signed [11:0]    rounded;

  // Phase clamp
  always_comb begin
    if (phase > 16'sd16383) begin
      clamped = 15'sh3fff;
    end else if (phase < -16'sd16384) begin
      clamped = -15'sh4000;
    end else begin
      clamped = 15'(phase);
    end
  end

  assign whole = 3'(clamped >>> 12);
  assign fraction = 6'(clamped >>> 6);

  // Tap selection
  always_comb begin
    for (int m = 0; m < INTERP_TAPS; m++) begin
      tap_next[m] = '0;
      next_late[m] = 1'b0;
      next_later[m] = 1'b0;
      for (int w = -4; w <= 3; w++) begin
        if (whole == 3'(w)) begin
          if (w + tap_offset(m) <= 3) begin
            tap_next[m] = line[3 - w - tap_offset(m)];
          end else if (w + tap_offset(m) == 4) begin
            tap_next[m] = newest;
          end else if (w + tap_offset(m) == 5) begin
            next_late[m] = 1'b1;
          end else begin
            next_later[m] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    negative_count = '0;
    for (int m = 0; m < EARLY_TAPS; m++) begin
      negative_count = negative_count + 3'(tap_next[m][7]);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < INTERP_TAPS; m++) begin
      coefficient_q[m] <= COEFFICIENTS[12*(INTERP_TAPS*fraction+m)+:12];
    end
    for (int m = 0; m < EARLY_TAPS; m++) begin
      digits_q[m] <= booth_digits(tap_next[m]);
    end
    negative_count_q <= negative_count;
  end

  // Early products, reduced to a sum and a carry row. The last row holds the
  // rounding constant and the ones that complete each tap's top digit.
  for (genvar m = 0; m < EARLY_TAPS; m++) begin : g_early
    tre_booth #(
      .WIDTH(22)
    ) u_booth (
      .digits     (digits_q[m]),
      .coefficient(coefficient_q[m]),
      .rows       (rows[4*m+:4])
    );
  end

  assign rows[ROWS-1] = 22'd512 | (22'(negative_count_q) << 6);

  tre_compressor #(
    .ROWS (ROWS),
    .WIDTH(22)
  ) u_compressor (
    .rows (rows),
    .sum  (partial_sum),
    .carry(partial_carry)
  );

  always_ff @(posedge clk) begin
    partial_sum_q <= partial_sum;
    partial_carry_q <= partial_carry;
  end

  // Late taps
  if (LATE_TAPS > 0) begin : g_late
    localparam int LAST_ROWS = 4 * LATE_TAPS + 3;

    logic [LATE_TAPS-1:0][7:0]        tap_q;
    logic [LATE_TAPS-1:0]             late_q;
    logic [LATE_TAPS-1:0]             later_q;
    booth_digits_t [LATE_TAPS-1:0]    late_digits_q;
    logic [LATE_TAPS-1:0][11:0]       late_coefficient_q;
    logic [LATE_TAPS-1:0]             late_later_q;
    booth_digits_t [LATE_TAPS-1:0]    late_digits;
    logic [2:0]                       late_negative_count;
    logic [LAST_ROWS-1:0][21:0]       last_rows;
    logic [21:0]                      last_sum;
    logic [21:0]                      last_carry;
    logic [21:0]                      last_total;

    always_ff @(posedge clk) begin
      for (int k = 0; k < LATE_TAPS; k++) begin
        tap_q[k] <= tap_next[EARLY_TAPS+k];
        late_q[k] <= next_late[EARLY_TAPS+k];
        later_q[k] <= next_later[EARLY_TAPS+k];
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < LATE_TAPS; k++) begin
        late_digits_q[k] <= booth_digits(late_q[k] ? newest : tap_q[k]);
        late_coefficient_q[k] <= coefficient_q[EARLY_TAPS+k];
        late_later_q[k] <= later_q[k];
      end
    end

    // A tap two samples ahead takes the newest sample of the third tick
    always_comb begin
      late_negative_count = '0;
      for (int k = 0; k < LATE_TAPS; k++) begin
        late_digits[k] = late_later_q[k] ? booth_digits(newest) : late_digits_q[k];
        late_negative_count = late_negative_count + 3'(late_digits[k].negative[3]);
      end
    end

    for (genvar k = 0; k < LATE_TAPS; k++) begin : g_booth
      tre_booth #(
        .WIDTH(22)
      ) u_booth (
        .digits     (late_digits[k]),
        .coefficient(late_coefficient_q[k]),
        .rows       (last_rows[4*k+:4])
      );
    end

    assign last_rows[LAST_ROWS-3] = 22'(late_negative_count) << 6;
    assign last_rows[LAST_ROWS-2] = partial_sum_q;
    assign last_rows[LAST_ROWS-1] = partial_carry_q;

    tre_compressor #(
      .ROWS (LAST_ROWS),
      .WIDTH(22)
    ) u_compressor (
      .rows (last_rows),
      .sum  (last_sum),
      .carry(last_carry)
    );

    tre_adder #(
      .WIDTH(22)
    ) u_adder (
      .a  (last_sum),
      .b  (last_carry),
      .sum(last_total)
    );

    assign sum = $signed(last_total);
  end else begin : g_early_only
    tre_adder #(
      .WIDTH(22)
    ) u_adder (
      .a  (partial_sum_q),
      .b  (partial_carry_q),
      .sum(sum)
    );
  end

  // Sample clamp
  assign rounded = 12'(sum >>> 10);

  always_ff @(posedge clk) begin
    if (rounded > 12'sd127) begin
      sample <= 8'sd127;
    end else if (rounded < -12'sd128) begin
      sample <= -8'sd128;
    end else begin
      sample <= rounded[7:0];
    end
  end

endmodule
