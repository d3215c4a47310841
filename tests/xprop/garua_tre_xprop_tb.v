`timescale 1ns/1ps

// Four-state run: no unknown on the control outputs after each reset, none on det_data in the first window
module garua_tre_xprop_tb;

  reg clk_fast = 1'b0;
  reg clk_slow = 1'b0;
  reg cap_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cap_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [127:0] cap_data = 128'd0;
  reg cap_valid = 1'b0;
  reg det_ready = 1'b1;
  reg ring_in_valid = 1'b0;
  reg [15:0] ring_in_data = 16'd0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [55:0] scan_in = 56'd0;
  wire det_clk;
  wire [127:0] det_data;
  wire [15:0] det_dropout;
  wire det_valid;
  wire det_last;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [55:0] scan_out;

  garua_tre dut (
    .clk_fast       (clk_fast),
    .clk_slow       (clk_slow),
    .scan_clk       (scan_clk),
    .cap_clk        (cap_clk),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .det_clk        (det_clk),
    .det_data       (det_data),
    .det_dropout    (det_dropout),
    .det_valid      (det_valid),
    .det_last       (det_last),
    .det_ready      (det_ready),
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_rst_n     (core_rst_n),
    .cap_rst_n      (cap_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    #1.1;
    forever begin
      clk_fast = 1'b1;
      #4.348;
      clk_fast = 1'b0;
      #4.348;
    end
  end

  initial begin
    #2.3;
    forever begin
      clk_slow = 1'b1;
      #6.519;
      clk_slow = 1'b0;
      #6.519;
    end
  end

  initial begin
    #3.7;
    forever begin
      cap_clk = 1'b1;
      #10.0;
      cap_clk = 1'b0;
      #10.0;
    end
  end

  initial begin
    #5.9;
    forever begin
      ring_clk = 1'b1;
      #20.0;
      ring_clk = 1'b0;
      #20.0;
    end
  end

  // Checks
  integer errors = 0;
  integer beats = 0;
  reg check_ring = 1'b0;
  reg check_core = 1'b0;
  reg check_scan = 1'b0;
  reg first_window = 1'b1;

  task report;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors <= 20) $display("%0.3f ns XPROP ERROR %0s", $realtime, what);
    end
  endtask

  always @(posedge clk_fast or posedge clk_slow or posedge cap_clk or posedge ring_clk) begin
    #0.5;
    if (check_ring && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) report("ring_out_valid unknown");
    if (check_ring && ring_out_valid === 1'b1 && ^ring_out_data === 1'bx) report("ring_out_data unknown in a response");
    if (check_core && det_valid !== 1'b0 && det_valid !== 1'b1) report("det_valid unknown");
    if (check_core && det_last !== 1'b0 && det_last !== 1'b1) report("det_last unknown");
    if (check_core && det_clk !== 1'b0 && det_clk !== 1'b1) report("det_clk unknown");
    if (check_scan && ^scan_out === 1'bx) report("scan_out unknown");
  end

  always @(posedge det_clk) begin
    if (check_core && det_valid === 1'b1 && det_ready && first_window) begin
      if (^det_data === 1'bx) report("det_data unknown in the first window");
      if (^det_dropout === 1'bx) report("det_dropout unknown in the first window");
      beats = beats + 1;
      if (det_last === 1'b1) first_window = 1'b0;

    end
  end

  // Watchdog
  initial begin
    #100000.0;
    $display("XPROP FAIL watchdog: the run did not finish, %0d errors", errors);
    $finish;
  end

  // Capture of one window from the workload case
  reg [127:0] samples [0:6143];
  integer beat;

  task send_window;
    begin
      for (beat = 0; beat < 512; beat = beat + 1) begin
        @(posedge cap_clk);
        #1.0;
        cap_valid = 1'b1;
        cap_data = samples[beat];
      end
      @(posedge cap_clk);
      #1.0;
      cap_valid = 1'b0;
    end
  endtask

  // Ring read of the ID register
  task read_id;
    begin
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = $test$plusargs("x_ring") ? 1'bx : 1'b1;
      ring_in_data = 16'h0000;
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = 16'h0000;
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b0;
      repeat (70) @(posedge ring_clk);
    end
  endtask

  initial begin
    $readmemh("tests/cases/workload/cap.hex", samples);

    // Unknown inputs that must show up, to see the checks fail (+x_samples, +x_ring)
    if ($test$plusargs("x_samples")) samples[200][31:24] = 8'hxx;
    if (^samples[511] === 1'bx) begin
      $display("XPROP ERROR tests/cases/workload/cap.hex could not be read");
      $finish;
    end

    // Release one domain at a time, each away from its clock edges
    #200.0;
    ring_rst_n = 1'b1;
    #30.0;
    check_ring = 1'b1;
    #300.0;
    core_rst_n = 1'b1;
    check_core = 1'b1;
    #300.0;
    cap_rst_n = 1'b1;
    check_scan = 1'b1;
    read_id;

    // First window after reset
    repeat (4) @(posedge cap_clk);
    send_window;
    wait (!first_window);
    $display("first window: %0d beats, %0d errors so far", beats, errors);

    // Each reset alone at its minimum length, then traffic again
    #107.3;
    core_rst_n = 1'b0;
    #60.0;
    core_rst_n = 1'b1;
    #311.9;
    cap_rst_n = 1'b0;
    #120.0;
    cap_rst_n = 1'b1;
    #403.1;
    ring_rst_n = 1'b0;
    #160.0;
    ring_rst_n = 1'b1;
    read_id;
    repeat (4) @(posedge cap_clk);
    send_window;
    #12000.0;

    if (first_window) report("the first window did not reach the detector");
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL %0d errors", errors);
    $finish;
  end

endmodule
