// Core copy of the configuration registers. The ring side's registers pass a
// two-flop synchronizer, and the copy takes the synchronized value only while
// no window is replayed and the last two samples agree, so a ring write or a
// ring reset never reaches a window in replay, and the copy never holds a
// value caught in the middle of a change.
module tre_config_copy (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       replaying,
  input  logic [7:0] ring_slice_th,
  input  logic [7:0] ring_drop_lo,
  input  logic [7:0] ring_drop_hi,
  input  logic [3:0] ring_kp_shift,
  input  logic [3:0] ring_ki_shift,
  input  logic [3:0] ring_off_shift,
  output logic [7:0] slice_th,
  output logic [7:0] drop_lo,
  output logic [7:0] drop_hi,
  output logic [3:0] kp_shift,
  output logic [3:0] ki_shift,
  output logic [3:0] off_shift
);

  localparam logic [35:0] ResetValue = {8'd24, 8'd10, 8'd20, 4'd0, 4'd4, 4'd5};

  logic [35:0] stage1;
  logic [35:0] stage2;
  logic [35:0] settled;
  logic [35:0] value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= ResetValue;
      stage2 <= ResetValue;
      settled <= ResetValue;
      value <= ResetValue;
    end else begin
      stage1 <= {ring_slice_th, ring_drop_lo, ring_drop_hi, ring_kp_shift, ring_ki_shift, ring_off_shift};
      stage2 <= stage1;
      settled <= stage2;
      if (!replaying && stage2 == settled) begin
        value <= settled;
      end
    end
  end

  assign {slice_th, drop_lo, drop_hi, kp_shift, ki_shift, off_shift} = value;

endmodule
