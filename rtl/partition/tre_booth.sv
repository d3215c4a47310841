// Radix-4 Booth rows of a signed 12-bit coefficient and the digits of a signed
// 8-bit sample. Rows 0 to 3 are the shifted multiples, inverted for negative
// digits, and rows 1 to 3 carry the ones that complete the negation of the row
// below in their empty low bits. No row has room for the one of row 3, so the
// caller adds negative[3] << 6, and the rows then add up to the product modulo
// 2^WIDTH.
module tre_booth #(
  parameter int WIDTH = 22
) (
  input  tre_pkg::booth_digits_t digits,
  input  logic [11:0]            coefficient,
  output logic [3:0][WIDTH-1:0]  rows
);

  logic [WIDTH-1:0]      single;
  logic [WIDTH-1:0]      double;
  logic [3:0][WIDTH-1:0] multiple;

  assign single = WIDTH'($signed(coefficient));
  assign double = single << 1;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (digits.one[j]) begin
        multiple[j] = single;
      end else if (digits.two[j]) begin
        multiple[j] = double;
      end else begin
        multiple[j] = '0;
      end
      if (digits.negative[j]) begin
        rows[j] = ~multiple[j] << (2 * j);
      end else begin
        rows[j] = multiple[j] << (2 * j);
      end
      if (j > 0) begin
        rows[j][2*j-2] = digits.negative[j-1];
      end
    end
  end

endmodule
