// Bad case for the macro pin check: port A's enable is decoded from two
// flops that the reset clears, as the sample buffers of release 1.0 did
module macro_pins_bad (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_request,
  input  logic        write_select,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic write_enable;
  logic write_buffer;
  logic read_enable;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_enable <= 1'b0;
      write_buffer <= 1'b0;
    end else begin
      write_enable <= write_request;
      write_buffer <= write_select;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_request;
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (write_clk),
    .A_MEN      (write_enable && write_buffer == 1'b0),
    .A_WEN      (write_enable && write_buffer == 1'b0),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (read_clk),
    .B_MEN      (read_enable),
    .B_WEN      (1'b0),
    .B_REN      (read_enable),
    .B_ADDR     (read_address),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (read_data),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
