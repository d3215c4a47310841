// Glitch-free switch between clk_fast and clk_slow. Each clock passes a
// clock gate whose enable is synchronized on that clock's falling edge. Each
// side also keeps a busy flag, high while either of its enable stages is
// high, and a side may start to enable only once the other side's busy flag
// is low, so the output only ever carries whole pulses of one clock, even
// when the select reverses within the synchronizers' latency. The output mux
// follows the slow enable, which changes only while both gated clocks are low.
module tre_clock_switch (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic select_slow,
  output logic clk_out,
  output logic slow_enable
);

  logic fast_meta;
  logic fast_enable;
  logic fast_busy;
  logic slow_meta;
  logic slow_busy;
  logic fast_gated;
  logic slow_gated;

  // Enable flops have no reset. A reset of either side could end a pulse
  // early, and from any start state they settle within four cycles once
  // select_slow is known. They run on the pad clocks and stay out of scan.
  // The busy flag takes the same inputs as the two stages, so it is high
  // from the edge where the first stage rises to the edge where the second
  // falls, and it comes from a flop, so the other side never samples a glitch.
  always_ff @(negedge clk_fast) begin
    fast_meta <= !select_slow && !slow_busy;
    fast_enable <= fast_meta;
    fast_busy <= (!select_slow && !slow_busy) || fast_meta;
  end

  always_ff @(negedge clk_slow) begin
    slow_meta <= select_slow && !fast_busy;
    slow_enable <= slow_meta;
    slow_busy <= (select_slow && !fast_busy) || slow_meta;
  end

  tre_clock_gate u_fast_gate (
    .clk        (clk_fast),
    .enable     (fast_enable),
    .test_enable(1'b0),
    .gated_clk  (fast_gated)
  );

  tre_clock_gate u_slow_gate (
    .clk        (clk_slow),
    .enable     (slow_enable),
    .test_enable(1'b0),
    .gated_clk  (slow_gated)
  );

  tre_clock_mux u_output_mux (
    .clk0  (fast_gated),
    .clk1  (slow_gated),
    .select(slow_enable),
    .clk   (clk_out)
  );

endmodule
