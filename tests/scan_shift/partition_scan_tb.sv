`timescale 1ns/1ps

// Scan shift through the chains of one tre_partition netlist
module partition_scan_tb;

  localparam int Chains = 11;
  localparam int MaxCycles = 4096;

  // Ports
  logic scan_clk = 1'b0;
  logic core_clk;
  logic cap_clk;
  logic core_rst_n = 1'b1;
  logic cap_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;
  logic reg_bank = 1'b0;
  logic reg_rd = 1'b0;
  wire  reg_rvalid;
  wire  rt_valid;
  logic seq_adv = 1'b0;
  logic seq_dir = 1'b0;
  logic seq_first = 1'b0;
  logic seq_pbank = 1'b0;
  logic seq_rd = 1'b0;
  logic seq_sbuf = 1'b0;
  logic smp_buf = 1'b0;
  logic smp_we = 1'b0;
  logic vel_zero = 1'b0;
  logic [17:0] nbr_hi_in = '0;
  wire  [16:0] nbr_hi_out;
  logic [17:0] nbr_lo_in = '0;
  wire  [16:0] nbr_lo_out;
  wire  [2:0] perr_cnt;
  wire  [11:0] perr_sum;
  logic [9:0] reg_addr = '0;
  logic [7:0] reg_drop_hi = '0;
  logic [7:0] reg_drop_lo = '0;
  logic [3:0] reg_kp_shift = '0;
  logic [3:0] reg_off_shift = '0;
  wire  [15:0] reg_rdata;
  logic [7:0] reg_slice_th = '0;
  logic [1:0] reg_track = '0;
  wire  [31:0] rt_data;
  wire  [3:0] rt_dropout;
  logic [8:0] seq_addr = '0;
  logic [3:0] seq_slip = '0;
  logic seq_tail = 1'b0;
  logic seq_fresh = 1'b0;
  logic seq_flush = 1'b0;
  logic [8:0] smp_addr = '0;
  logic [31:0] smp_data = '0;
  logic [15:0] vel_v = '0;

  // At the top both partition clocks come from scan_clk in scan mode
  assign core_clk = scan_clk;
  assign cap_clk = scan_clk;

  tre_partition dut (.*);

  // Shift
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
