`timescale 1ns/1ps

// Scan shift through the chains of the garua_tre netlist with its partitions
module top_scan_tb;

  localparam int Chains = 56;
  localparam int MaxCycles = 4096;

  // Ports
  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic scan_clk = 1'b0;
  logic cap_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [127:0] cap_data = '0;
  logic cap_valid = 1'b0;
  wire  det_clk;
  wire  [127:0] det_data;
  wire  [15:0] det_dropout;
  wire  det_valid;
  wire  det_last;
  logic det_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire  ring_out_valid;
  wire  [15:0] ring_out_data;
  logic core_rst_n = 1'b1;
  logic cap_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  garua_tre dut (.*);

  // Shift with clk_fast, clk_slow, cap_clk and ring_clk held low
  logic [Chains-1:0] pattern [MaxCycles];
  string stimulus;
  int cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) $fatal(1, "no +stimulus=FILE");
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MaxCycles) $fatal(1, "no or too many +cycles");
    $readmemh(stimulus, pattern, 0, cycles - 1);
    #100.0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #19.0;
      $display("SHIFT %0d %h", cycle, scan_out);
      #1.0 scan_clk = 1'b1;
      #20.0 scan_clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
