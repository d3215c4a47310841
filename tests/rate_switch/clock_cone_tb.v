`timescale 1ns/1ps

// Rate switches on the core clock cone with SDF delays, judged at the switch output, det_clk and every clock end
module clock_cone_tb;

  // Limits
  localparam integer MinPulsePs = 4348;
  localparam integer SwitchCycles = 8;

  // Ports
  reg clk_fast = 1'b0;
  reg clk_slow = 1'b0;
  reg scan_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_mode = 1'b0;
  reg clock_gate_enable = 1'b1;
  reg rate_select = 1'b0;
  wire det_clk;
  wire switch_out;
  wire fast_gated;
  wire slow_gated;

  clock_cone dut (
    .clk_fast         (clk_fast),
    .clk_slow         (clk_slow),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .clock_gate_enable(clock_gate_enable),
    .rate_select      (rate_select),
    .det_clk          (det_clk),
    .switch_out       (switch_out),
    .fast_gated       (fast_gated),
    .slow_gated       (slow_gated)
  );

  // Run settings
  reg [4095:0] sdf_file;
  integer pairs = 10;
  real fast_half = 4.348;
  real slow_half = 6.519;
  real ring_half = 20.0;
  real scan_half = 20.0;
  // The RATE flop's clock tree and clock-to-output delay lie outside the cone, so a nominal 0.4 ns stands in
  real rate_delay = 0.4;
  real expect_fast_ns = -1.0;
  real expect_slow_ns = -1.0;

  integer errors = 0;
  reg measuring = 1'b0;

  task fail;
    input [8 * 160 - 1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 40) $display("%0.3f ns BENCH ERROR %0s", $realtime, message);
    end
  endtask

  // Clocks, with the main testbench's start offsets
  initial begin
    #1.1;
    forever begin
      clk_fast = 1'b1;
      #(fast_half);
      clk_fast = 1'b0;
      #(fast_half);
    end
  end

  initial begin
    #2.3;
    forever begin
      clk_slow = 1'b1;
      #(slow_half);
      clk_slow = 1'b0;
      #(slow_half);
    end
  end

  initial begin
    #5.9;
    forever begin
      ring_clk = 1'b1;
      #(ring_half);
      ring_clk = 1'b0;
      #(ring_half);
    end
  end

  initial begin
    #7.7;
    forever begin
      scan_clk = 1'b1;
      #(scan_half);
      scan_clk = 1'b0;
      #(scan_half);
    end
  end

  // Pulse widths at the switch output and det_clk
  reg switching = 1'b0;
  wire [31:0] switch_steady_high;
  wire [31:0] switch_steady_low;
  wire [31:0] switch_switch_high;
  wire [31:0] switch_switch_low;
  wire [31:0] switch_clipped;
  wire [31:0] switch_unknown;
  wire [31:0] det_steady_high;
  wire [31:0] det_steady_low;
  wire [31:0] det_switch_high;
  wire [31:0] det_switch_low;
  wire [31:0] det_clipped;
  wire [31:0] det_unknown;

  pulse_meter switch_meter (
    .clock         (switch_out),
    .steady_high_ps(switch_steady_high),
    .steady_low_ps (switch_steady_low),
    .switch_high_ps(switch_switch_high),
    .switch_low_ps (switch_switch_low),
    .clipped       (switch_clipped),
    .unknown       (switch_unknown)
  );

  pulse_meter det_meter (
    .clock         (det_clk),
    .steady_high_ps(det_steady_high),
    .steady_low_ps (det_steady_low),
    .switch_high_ps(det_switch_high),
    .switch_low_ps (det_switch_low),
    .clipped       (det_clipped),
    .unknown       (det_unknown)
  );

  // Clock ends, added up by every clock_end_probe
  event judge;
  integer end_high_ps = 1000000;
  integer end_low_ps = 1000000;
  integer end_clipped = 0;
  integer end_unknown = 0;
  integer end_probes = 0;
  reg [1023:0] end_worst_high;
  reg [1023:0] end_worst_low;

  // Switch timing
  reg switch_armed = 1'b0;
  reg det_armed = 1'b0;
  reg switch_to_slow = 1'b0;
  real select_time = 0.0;
  real switch_ns = 0.0;
  real switch_ns_max = 0.0;
  real det_switch_ns = 0.0;
  real det_switch_ns_max = 0.0;
  real last_fall = 0.0;
  real longest_low = 0.0;
  integer switches_done = 0;

  always @(negedge switch_out) last_fall = $realtime;

  // The gated clock that is high names the source of each switch output pulse
  always @(posedge switch_out) begin
    if (measuring && fast_gated === 1'b1 && slow_gated === 1'b1) fail("both gated clocks high at the switch output");
    if (switch_armed && $realtime - last_fall > longest_low) longest_low = $realtime - last_fall;
    if (switch_armed && ((switch_to_slow && slow_gated === 1'b1 && fast_gated === 1'b0) ||
                         (!switch_to_slow && fast_gated === 1'b1 && slow_gated === 1'b0))) begin
      switch_armed = 1'b0;
      det_armed = 1'b1;
      switch_ns = $realtime - select_time;
      if (switch_ns > switch_ns_max) switch_ns_max = switch_ns;
    end
  end

  // The clock tree is shorter than the low time around a switch, so the next det_clk edge is the new clock's
  always @(posedge det_clk) begin
    if (det_armed) begin
      det_armed = 1'b0;
      det_switch_ns = $realtime - select_time;
      if (det_switch_ns > det_switch_ns_max) det_switch_ns_max = det_switch_ns;
      switches_done = switches_done + 1;
      $display("switch %0d to clk_%0s: %0.3f ns at the switch output, %0.3f ns at det_clk, switch output low for %0.3f ns",
               switches_done, switch_to_slow ? "slow" : "fast", switch_ns, det_switch_ns, longest_low);
      if (det_switch_ns > SwitchCycles * 2.0 * slow_half)
        fail("switch took over 8 clk_slow cycles at det_clk");
      switching <= #30.0 1'b0;
    end
  end

  // Insertion delay from each pad clock to det_clk, against the SDF's own sum along the path
  real fast_rise = 0.0;
  real slow_rise = 0.0;
  real det_latency_ns = -1.0;
  always @(posedge clk_fast) fast_rise = $realtime;
  always @(posedge clk_slow) slow_rise = $realtime;

  task measure_latency;
    input slow;
    input real expected;
    begin
      @(posedge det_clk);
      det_latency_ns = $realtime - (slow ? slow_rise : fast_rise);
      $display("FIGURE det_latency_%0s_ns %0.3f (SDF path sum %0.3f)", slow ? "slow" : "fast", det_latency_ns, expected);
      // Each annotated delay is rounded to the 1 ps precision, which along the
      // path's arcs and wires adds up to a few ps; a path left unannotated is
      // off by far more.
      if (expected < 0.0) fail("no SDF path sum given");
      else if (det_latency_ns < expected - 0.005 || det_latency_ns > expected + 0.005)
        fail("det_clk latency differs from the SDF path sum, the delays were not annotated as written");
    end
  endtask

  // RATE changes just after a ring_clk edge, as the ring node's flop sets it
  task switch_rate;
    input slow;
    begin
      @(posedge ring_clk);
      #(rate_delay);
      switch_to_slow = slow;
      longest_low = 0.0;
      select_time = $realtime;
      switch_armed = 1'b1;
      switching = 1'b1;
      rate_select = slow;
      #(16.0 * 2.0 * slow_half);
      if (switch_armed || det_armed) begin
        fail("no edge of the new clock within 16 clk_slow cycles");
        switch_armed = 1'b0;
        det_armed = 1'b0;
        switching = 1'b0;
      end
    end
  endtask

  integer pair;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      fail("no +sdf= file given");
      finish_run;
    end
    if ($value$plusargs("pairs=%d", pairs)) ;
    if ($value$plusargs("expect_fast_ns=%f", expect_fast_ns)) ;
    if ($value$plusargs("expect_slow_ns=%f", expect_slow_ns)) ;
    $sdf_annotate(sdf_file, dut);

    // The enable and busy flops have no reset and settle within four cycles of a known RATE
    #400.0;
    measuring = 1'b1;
    measure_latency(1'b0, expect_fast_ns);
    for (pair = 0; pair < pairs; pair = pair + 1) begin
      #(1000.0 + 37.1 * pair);
      switch_rate(1'b1);
      if (pair == 0) measure_latency(1'b1, expect_slow_ns);
      #(2500.0 + 29.3 * pair);
      switch_rate(1'b0);
    end
    #500.0;
    finish_run;
  end

  initial begin
    #(200000.0 + 8000.0 * pairs);
    fail("watchdog");
    finish_run;
  end

  // Every pulse must meet the limit, and no pulse during a switch may be shorter than the steady clock's own
  task judge_point;
    input [8 * 24 - 1:0] point;
    input [31:0] steady_high;
    input [31:0] steady_low;
    input [31:0] switch_high;
    input [31:0] switch_low;
    input [31:0] clipped;
    input [31:0] unknown;
    begin
      $display("FIGURE %0s_high_ns %0.3f steady, %0.3f at switches", point, steady_high / 1000.0, switch_high / 1000.0);
      $display("FIGURE %0s_low_ns %0.3f steady, %0.3f at switches", point, steady_low / 1000.0, switch_low / 1000.0);
      $display("FIGURE %0s_clipped %0d", point, clipped);
      if (steady_high < MinPulsePs || switch_high < MinPulsePs) fail({point, " high pulse under 4.348 ns"});
      if (steady_low < MinPulsePs || switch_low < MinPulsePs) fail({point, " low pulse under 4.348 ns"});
      if (switch_high + 1 < steady_high || switch_low + 1 < steady_low)
        fail({point, " pulse during a switch shorter than the steady clock's"});
      if (clipped != 0) fail({point, " high pulse during a switch is no whole pulse of either clock"});
      if (unknown != 0) fail({point, " unknown level"});
    end
  endtask

  task finish_run;
    begin
      -> judge;
      #1.0;
      if (switches_done != 2 * pairs) fail("not every switch completed");
      $display("FIGURE switches %0d", switches_done);
      judge_point("switch_out", switch_steady_high, switch_steady_low, switch_switch_high, switch_switch_low, switch_clipped,
                  switch_unknown);
      judge_point("det_clk", det_steady_high, det_steady_low, det_switch_high, det_switch_low, det_clipped, det_unknown);
      $display("FIGURE clock_end_high_ns %0.3f at %0s", end_high_ps / 1000.0, end_worst_high);
      $display("FIGURE clock_end_low_ns %0.3f at %0s", end_low_ps / 1000.0, end_worst_low);
      $display("FIGURE clock_ends %0d, %0d with a clipped or short pulse during a switch", end_probes, end_clipped);
      if (end_probes == 0) fail("no clock end probed");
      if (end_high_ps < MinPulsePs || end_low_ps < MinPulsePs) fail("clock end pulse under 4.348 ns");
      if (end_clipped != 0) fail("clock end pulse during a switch shorter than the steady clock's or clipped");
      if (end_unknown != 0) fail("unknown level at a clock end");
      $display("FIGURE switch_ns %0.3f at the switch output, %0.3f at det_clk", switch_ns_max, det_switch_ns_max);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endtask

endmodule

// Shortest high and low pulses of one clock in ps, apart for pulses that end during a switch. A high
// pulse during a switch must also be as wide as a steady pulse of either clock at the same point.
module pulse_meter (
  input clock,
  output reg [31:0] steady_high_ps,
  output reg [31:0] steady_low_ps,
  output reg [31:0] switch_high_ps,
  output reg [31:0] switch_low_ps,
  output reg [31:0] clipped,
  output reg [31:0] unknown
);

  real rise = -1.0;
  real fall = -1.0;
  integer width;
  integer fast_min = 1000000;
  integer fast_max = 0;
  integer slow_min = 1000000;
  integer slow_max = 0;
  integer widths [0:1023];
  integer count = 0;
  integer index;

  initial begin
    steady_high_ps = 1000000;
    steady_low_ps = 1000000;
    switch_high_ps = 1000000;
    switch_low_ps = 1000000;
    clipped = 0;
    unknown = 0;
  end

  always @(clock) begin
    if (clock_cone_tb.measuring && clock !== 1'b0 && clock !== 1'b1) unknown = unknown + 1;
    if (clock === 1'b1) begin
      if (clock_cone_tb.measuring && fall >= 0.0) begin
        width = $rtoi(($realtime - fall) * 1000.0 + 0.5);
        if (clock_cone_tb.switching && width < switch_low_ps) switch_low_ps = width;
        if (!clock_cone_tb.switching && width < steady_low_ps) steady_low_ps = width;
      end
      rise = $realtime;
    end else if (clock === 1'b0) begin
      if (clock_cone_tb.measuring && rise >= 0.0) begin
        width = $rtoi(($realtime - rise) * 1000.0 + 0.5);
        if (clock_cone_tb.switching) begin
          if (width < switch_high_ps) switch_high_ps = width;
          if (count < 1024) widths[count] = width;
          count = count + 1;
        end else begin
          if (width < steady_high_ps) steady_high_ps = width;
          if (clock_cone_tb.switch_to_slow) begin
            if (width < slow_min) slow_min = width;
            if (width > slow_max) slow_max = width;
          end else begin
            if (width < fast_min) fast_min = width;
            if (width > fast_max) fast_max = width;
          end
        end
      end
      fall = $realtime;
    end
  end

  always @(clock_cone_tb.judge) begin
    if (count > 1024) clipped = clipped + count - 1024;
    for (index = 0; index < count && index < 1024; index = index + 1)
      if (!(widths[index] >= fast_min - 1 && widths[index] <= fast_max + 1) &&
          !(widths[index] >= slow_min - 1 && widths[index] <= slow_max + 1))
        clipped = clipped + 1;
  end

endmodule

// One clock pin at the end of the cone, added into the testbench's totals when the run ends
module clock_end_probe (
  input clock
);

  wire [31:0] steady_high_ps;
  wire [31:0] steady_low_ps;
  wire [31:0] switch_high_ps;
  wire [31:0] switch_low_ps;
  wire [31:0] clipped;
  wire [31:0] unknown;

  pulse_meter meter (
    .clock         (clock),
    .steady_high_ps(steady_high_ps),
    .steady_low_ps (steady_low_ps),
    .switch_high_ps(switch_high_ps),
    .switch_low_ps (switch_low_ps),
    .clipped       (clipped),
    .unknown       (unknown)
  );

  always @(clock_cone_tb.judge) begin
    #0.5;
    clock_cone_tb.end_probes = clock_cone_tb.end_probes + 1;
    if (steady_high_ps < clock_cone_tb.end_high_ps || switch_high_ps < clock_cone_tb.end_high_ps) begin
      clock_cone_tb.end_high_ps = steady_high_ps < switch_high_ps ? steady_high_ps : switch_high_ps;
      $sformat(clock_cone_tb.end_worst_high, "%m");
    end
    if (steady_low_ps < clock_cone_tb.end_low_ps || switch_low_ps < clock_cone_tb.end_low_ps) begin
      clock_cone_tb.end_low_ps = steady_low_ps < switch_low_ps ? steady_low_ps : switch_low_ps;
      $sformat(clock_cone_tb.end_worst_low, "%m");
    end
    if (switch_high_ps + 1 < steady_high_ps || switch_low_ps + 1 < steady_low_ps || clipped != 0)
      clock_cone_tb.end_clipped = clock_cone_tb.end_clipped + 1;
    clock_cone_tb.end_unknown = clock_cone_tb.end_unknown + unknown;
  end

endmodule
