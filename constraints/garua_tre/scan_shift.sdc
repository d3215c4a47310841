# garua_tre in scan_shift: every scan flop runs on scan_clk

# Clocks
create_clock -name clk_fast -period 8.696 [get_ports clk_fast]
set_clock_uncertainty -setup 0.25 [get_clocks clk_fast]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fast]

create_clock -name clk_slow -period 13.038 [get_ports clk_slow]
set_clock_uncertainty -setup 0.40 [get_clocks clk_slow]
set_clock_uncertainty -hold 0.05 [get_clocks clk_slow]

create_clock -name cap_clk -period 20.0 [get_ports cap_clk]
set_clock_uncertainty -setup 0.60 [get_clocks cap_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cap_clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# Test mode on: the core, capture and ring test muxes all pass scan_clk.
# scan_en stays free, so both shift and capture cycles are timed on scan_clk.
# clk_fast and clk_slow reach only the rate switch's enable flops, which are
# not scanned.
set_case_analysis 1 [get_ports scan_mode]

# det_clk forwards the core clock, here scan_clk. As a clock the port is no
# data endpoint.
create_generated_clock -name det_clk -combinational -source [get_ports scan_clk] [get_ports det_clk]
set_clock_uncertainty -setup 1.0 [get_clocks det_clk]
set_clock_uncertainty -hold 0.05 [get_clocks det_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_fast clk_slow scan_clk cap_clk ring_clk}]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Ports, scan_clk
# The tester drives and strobes every data port on scan_clk, with 40% of the
# period outside as at the detector port.
set scan_outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_en scan_in* cap_data* cap_valid det_ready ring_in_valid ring_in_data*}]
set test_outputs [get_ports {scan_out* det_data* det_dropout* det_valid det_last ring_out_valid ring_out_data*}]
set_input_delay {*}$scan_outside -max 16.0 $test_inputs
set_input_delay {*}$scan_outside -min 0.0 $test_inputs
set_output_delay {*}$scan_outside -max 16.0 $test_outputs
set_output_delay {*}$scan_outside -min 0.0 $test_outputs

# Resets
set reset_ports [get_ports {core_rst_n cap_rst_n ring_rst_n}]
# In test mode each reset port drives its domain's flops directly, past the
# synchronizers. The tester holds it inactive while shifting, so we bound the
# wire to one scan_clk period.
set_max_delay 40.0 -ignore_clock_latency -from $reset_ports
# An asynchronous reset has no hold relation with any clock.
set_false_path -hold -from $reset_ports

# Crossings
# Only the rate switch's enable flops stay on clk_fast and clk_slow. Each
# crossing below lands on one of their synchronizers, or on the STATUS
# synchronizer, and is bounded by the shorter period of its two clocks.

# CTRL.RATE into the fast side of the rate switch
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_fast]
# CTRL.RATE: no hold between scan_clk and clk_fast
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_fast]
# CTRL.RATE into the slow side of the rate switch
set_max_delay 13.038 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_slow]
# CTRL.RATE: no hold between scan_clk and clk_slow
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_slow]
# The slow enable into the STATUS synchronizer
set_max_delay 13.038 -ignore_clock_latency -from [get_clocks clk_slow] -to [get_clocks scan_clk]
# The slow enable: no hold between clk_slow and scan_clk
set_false_path -hold -from [get_clocks clk_slow] -to [get_clocks scan_clk]

# Rate switch: the slow side's first stage and busy flag sample the fast busy flag
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks clk_fast] -to [get_clocks clk_slow]
# Rate switch: no hold between clk_fast and clk_slow
set_false_path -hold -from [get_clocks clk_fast] -to [get_clocks clk_slow]
# Rate switch: the fast side's first stage and busy flag sample the slow busy flag
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks clk_slow] -to [get_clocks clk_fast]
# Rate switch: no hold between clk_slow and clk_fast
set_false_path -hold -from [get_clocks clk_slow] -to [get_clocks clk_fast]
