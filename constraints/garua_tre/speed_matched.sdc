# garua_tre in speed_matched: the core runs on clk_slow

# Clocks
create_clock -name clk_fast -period 8.696 [get_ports clk_fast]
set_clock_uncertainty -setup 0.25 [get_clocks clk_fast]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fast]

create_clock -name clk_slow -period 13.038 [get_ports clk_slow]
set_clock_uncertainty -setup 0.40 [get_clocks clk_slow]
set_clock_uncertainty -hold 0.05 [get_clocks clk_slow]

create_clock -name cap_clk -period 30.03 [get_ports cap_clk]
set_clock_uncertainty -setup 0.60 [get_clocks cap_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cap_clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# Test mode off: the test muxes pass clk_slow, cap_clk and ring_clk.
set_case_analysis 0 [get_ports scan_mode]
# Shift off: the chains hold their functional data.
set_case_analysis 0 [get_ports scan_en]
# The rate switch's output mux passes the gated clk_slow, so the core
# registers, the partitions and det_clk are timed on clk_slow. clk_fast still
# clocks the switch's own enable flops.
set_case_analysis 1 [get_pins *u_output_mux.u_cell/S]

# det_clk forwards the switched core clock to the detector, which samples
# det_* on it. As a clock the port is no data endpoint.
create_generated_clock -name det_clk -combinational -source [get_ports clk_slow] [get_ports det_clk]
set_clock_uncertainty -setup 0.40 [get_clocks det_clk]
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

# Capture interface, cap_clk
# The sender forwards cap_clk with the samples, so the budget counts from the
# clock pin and not from our registers.
set cap_inputs [get_ports {cap_data* cap_valid}]
set_input_delay -clock cap_clk -max 13.5135 $cap_inputs
set_input_delay -clock cap_clk -min 0.0 $cap_inputs

# Detector interface, det_clk
# The detector samples det_* on det_clk, so the bus is timed against that
# clock at its own pin and not against our registers' mean arrival.
set detector_outputs [get_ports {det_data* det_dropout* det_valid det_last}]
set_output_delay -clock det_clk -max 5.2152 $detector_outputs
set_output_delay -clock det_clk -min 0.0 $detector_outputs
set_input_delay -clock det_clk -max 5.2152 [get_ports det_ready]
set_input_delay -clock det_clk -min 0.0 [get_ports det_ready]

# Register ring, ring_clk
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan
set core_outside [at_mean_arrival clk_slow]
# The tester holds the chain inputs low outside shift.
set_case_analysis 0 [get_ports scan_in*]
# scan_out shows each chain's last flop on its functional clock and is read
# only in shift. Outside shift it gets the detector pins' budget on the core
# clock, and the bound below covers the chains on the other clocks.
set_output_delay {*}$core_outside -max 5.2152 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Resets
set reset_ports [get_ports {core_rst_n cap_rst_n ring_rst_n}]
# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain. We bound the wire to the synchronizers by one core period.
set_max_delay 13.038 -ignore_clock_latency -from $reset_ports
# An asynchronous reset has no hold relation with any clock.
set_false_path -hold -from $reset_ports

# Crossings
# Every crossing lands on a two-flop synchronizer, or on data that a
# synchronized handshake or a quiet window qualifies. Each is bounded by the
# shorter period of its two clocks, so the first stage sees a new value within
# one of its own cycles. Hold between unrelated clocks means nothing.

# Buffer ownership: capture's full flags into the core
set_max_delay 13.038 -ignore_clock_latency -from [get_clocks cap_clk] -to [get_clocks clk_slow]
# Buffer ownership: no hold between cap_clk and clk_slow
set_false_path -hold -from [get_clocks cap_clk] -to [get_clocks clk_slow]
# Buffer ownership: the core's held flags into capture
set_max_delay 13.038 -ignore_clock_latency -from [get_clocks clk_slow] -to [get_clocks cap_clk]
# Buffer ownership: no hold between clk_slow and cap_clk
set_false_path -hold -from [get_clocks clk_slow] -to [get_clocks cap_clk]

# Ring registers into the core: the configuration copy's synchronizer, the
# CTRL and flush synchronizers and the held path read requests, and CTRL.RATE into the slow side of the switch
set_max_delay 13.038 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_slow]
# Ring registers into the core: no hold between ring_clk and clk_slow
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_slow]
# Status, counters and path words back to the ring
set_max_delay 13.038 -ignore_clock_latency -from [get_clocks clk_slow] -to [get_clocks ring_clk]
# Status back to the ring: no hold between clk_slow and ring_clk
set_false_path -hold -from [get_clocks clk_slow] -to [get_clocks ring_clk]

# CTRL.RATE into the fast side of the rate switch
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_fast]
# CTRL.RATE: no hold between ring_clk and clk_fast
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_fast]

# Rate switch: the slow side's first stage and busy flag sample the fast busy flag
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks clk_fast] -to [get_clocks clk_slow]
# Rate switch: no hold between clk_fast and clk_slow
set_false_path -hold -from [get_clocks clk_fast] -to [get_clocks clk_slow]
# Rate switch: the fast side's first stage and busy flag sample the slow busy flag
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks clk_slow] -to [get_clocks clk_fast]
# Rate switch: no hold between clk_slow and clk_fast
set_false_path -hold -from [get_clocks clk_slow] -to [get_clocks clk_fast]

# scan_out from the capture and ring chains, which cross to clk_slow here.
# The core chains are left out on purpose: they are on clk_slow itself, so
# their port budget above applies, clock latency and hold check included.
# With them in, this bound replaced that budget by one without the clock
# latency, and u_part3's chains, 4.4 mm from their pins, missed it by 2 ns.
set_max_delay 13.038 -ignore_clock_latency -from [get_clocks {cap_clk ring_clk}] -to [get_ports scan_out*]
# scan_out: no hold between the capture and ring clocks and clk_slow
set_false_path -hold -from [get_clocks {cap_clk ring_clk}] -to [get_ports scan_out*]
