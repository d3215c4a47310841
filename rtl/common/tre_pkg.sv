// Garua-TRE package: interpolator taps, coefficients and common constants
package tre_pkg;

  localparam int INTERP_TAPS = 4;

  // Tap positions around the integer sample
  function automatic int tap_offset(int m);
    return m - (INTERP_TAPS - 1) / 2;
  endfunction

  // Lagrange coefficient of tap m at fraction mu / 64, 10 fraction bits.
  // SystemVerilog division truncates toward zero, so the floor of a
  // negative quotient is formed from its magnitude.
  function automatic longint coefficient(int mu, int m);
    longint numerator;
    longint denominator;
    longint dividend;
    longint divisor;
    longint quotient;
    numerator = 64'sd1024;
    denominator = 64'sd1;
    for (int j = 0; j < INTERP_TAPS; j++) begin
      if (j != m) begin
        numerator = numerator * (longint'(mu) - 64 * longint'(tap_offset(j)));
        denominator = denominator * 64 * (longint'(tap_offset(m)) - longint'(tap_offset(j)));
      end
    end
    if (denominator < 0) begin
      numerator = -numerator;
      denominator = -denominator;
    end
    dividend = 2 * numerator + denominator;
    divisor = 2 * denominator;
    if (dividend >= 0) begin
      quotient = dividend / divisor;
    end else begin
      quotient = -((divisor - 1 - dividend) / divisor);
    end
    return quotient;
  endfunction

  typedef logic [64*INTERP_TAPS*12-1:0] coefficient_table_t;

  // Table of 12-bit entries, row mu and tap m at entry INTERP_TAPS * mu + m
  function automatic coefficient_table_t coefficient_table();
    coefficient_table_t table_value;
    table_value = '0;
    for (int mu = 0; mu < 64; mu++) begin
      for (int m = 0; m < INTERP_TAPS; m++) begin
        table_value[12*(INTERP_TAPS*mu+m)+:12] = 12'(coefficient(mu, m));
      end
    end
    return table_value;
  endfunction

  // Samples of the previous window kept for the next one
  localparam int TAIL_LENGTH = 13;

  // Delay line entries read by the interpolators
  localparam int LINE_LENGTH = 8 - tap_offset(0);

  // Taps at offset 2 or more can lie one or two samples ahead of the delay
  // line and join the interpolator sum a tick later
  localparam int LATE_TAPS = INTERP_TAPS - 2 - (INTERP_TAPS - 1) / 2 > 0 ? INTERP_TAPS - 2 - (INTERP_TAPS - 1) / 2 : 0;
  localparam int EARLY_TAPS = INTERP_TAPS - LATE_TAPS;

  // Radix-4 Booth digits of a signed 8-bit sample. Digit j is
  // -2 b[2j+1] + b[2j] + b[2j-1], with b[-1] = 0.
  typedef struct packed {
    logic [3:0] negative;
    logic [3:0] one;
    logic [3:0] two;
  } booth_digits_t;

  function automatic booth_digits_t booth_digits(logic [7:0] value);
    logic [8:0]    bits;
    booth_digits_t digits;
    bits = {value, 1'b0};
    for (int j = 0; j < 4; j++) begin
      digits.negative[j] = bits[2*j+2];
      digits.one[j] = bits[2*j+1] ^ bits[2*j];
      digits.two[j] = (bits[2*j+2] && !bits[2*j+1] && !bits[2*j]) || (!bits[2*j+2] && bits[2*j+1] && bits[2*j]);
    end
    return digits;
  endfunction

  // Phase saturation to 16 bits
  function automatic logic signed [15:0] saturate_phase(logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end else if (value < -20'sd32768) begin
      return -16'sh8000;
    end else begin
      return 16'(value);
    end
  endfunction

  // Velocity loop start values
  localparam logic [2:0] PERR_COUNT_START = 3'd4;

  // Saved state after a core reset
  localparam logic [11:0] ENVELOPE_RESET = 12'd1024;

endpackage
