# tre_partition in speed_matched: core_clk carries clk_slow

# Clocks
create_clock -name core_clk -period 13.038 [get_ports core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name cap_clk -period 30.03 [get_ports cap_clk]
set_clock_uncertainty -setup 0.60 [get_clocks cap_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cap_clk]

# Mode
# Test mode is off in function, so the clock gates take their enables.
set_case_analysis 0 [get_ports scan_mode]
# No shift in function. scan_shift leaves scan_en free.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Clock ports are driven by a tree buffer of the top, data ports by a top repeater.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk cap_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# Every port is registered on both sides. The top carries the long wires
# (up to about 2 mm of band from u_part3 or across neighbours, about 1.5 ns
# repeated at the slow corner, plus 0.4 ns clock-to-output), the partition
# only its port register and up to 0.3 mm to the pin (about 0.8 ns). We give
# the partition 40% of the period and the top 60%, counted from the mean
# clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cap_outside [at_mean_arrival cap_clk]
set core_budget [expr {0.6 * [get_property [get_clocks core_clk] period]}]
set cap_budget [expr {0.6 * [get_property [get_clocks cap_clk] period]}]

# Sample write, cap_clk
set cap_inputs [get_ports {cap_rst_n smp_*}]
set_input_delay {*}$cap_outside -max $cap_budget $cap_inputs
set_input_delay {*}$cap_outside -min 0.0 $cap_inputs

# Sequencer, velocity, register access and neighbours, core clock
set core_inputs [get_ports {core_rst_n seq_* vel_* reg_slice_th* reg_drop_* reg_kp_shift* reg_off_shift* reg_rd reg_bank reg_addr* reg_track* nbr_lo_in* nbr_hi_in*}]
set core_outputs [get_ports {perr_* rt_* reg_rvalid reg_rdata* nbr_lo_out* nbr_hi_out*}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Scan
# Chains 0 to 9 shift on core_clk and chain 10 on cap_clk.
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max $core_budget $scan_core_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max $core_budget $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs
set_input_delay {*}$cap_outside -max $cap_budget [get_ports {scan_in[10]}]
set_input_delay {*}$cap_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$cap_outside -max $cap_budget [get_ports {scan_out[10]}]
set_output_delay {*}$cap_outside -min 0.0 [get_ports {scan_out[10]}]
