# Skew bound on tre_partition, sourced by eco.tcl when ECO_SKEW_GOAL is set
#
# The leads and lags of rounds three to six left the flops' clock arrivals
# 0.76 ns apart at the slow corner, against 0.6 ns in a partition. The
# earliest flops' launch buffers are made weaker and the latest flops' lag
# buffers stronger, or taken out, one step at a time, until the spread is
# within ECO_SKEW_GOAL. A step is kept only while the paths that it shortens
# keep ECO_SKEW_SLACK of setup slack: launched paths for a later launch,
# captured paths for an earlier capture. eco.tcl sources this again after
# each setup repair, which leaves room for further steps.
set skew_goal $::env(ECO_SKEW_GOAL)
set skew_steps 0
set skew_slack $::env(ECO_SKEW_SLACK)
set slower {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

proc eco_flop_arrivals {} {
  set rows {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    lappend rows [list [get_full_name $pin] [eco_clock_arrival $pin]]
  }
  return [lsort -real -index 1 $rows]
}
proc eco_clock_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { return "" }
  return [get_cells -of_objects $driver]
}
proc eco_driven_flops {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  set flops {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { lappend flops [get_cells -of_objects $pin] }
  }
  return $flops
}
proc eco_launch_slack {flops} {
  set worst 1e9
  foreach flop $flops {
    set paths [find_timing_paths -path_delay max -from [get_pins -of_objects $flop -filter "lib_pin_name==CLK"]]
    if {[llength $paths]} { set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}] }
  }
  return $worst
}
proc eco_capture_slack {flops} {
  set worst 1e9
  foreach flop $flops {
    foreach pin [get_pins -of_objects $flop -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] ni {D SCD}} { continue }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
  }
  return $worst
}

set settled {}
for {set step 0} {$step < 60} {incr step} {
  set rows [eco_flop_arrivals]
  lassign [lindex $rows 0] early_pin earliest
  lassign [lindex $rows end] late_pin latest
  if {$latest - $earliest <= $skew_goal} { break }
  set moved 0

  # Earliest flop: a weaker launch buffer
  set cell [eco_clock_driver $early_pin]
  if {$cell ne "" && [string match eco_launch_clkbuf_* [get_full_name $cell]] && [get_full_name $cell] ni $settled} {
    set master [get_property $cell ref_name]
    set index [lsearch -exact $slower $master]
    if {$index >= 0 && $index < [llength $slower] - 1} {
      replace_cell $cell [lindex $slower [expr {$index + 1}]]
      set flops [eco_driven_flops $cell]
      set slack [eco_launch_slack $flops]
      if {$slack >= $skew_slack} {
        puts "partition eco skew: [get_full_name $cell] $master to [lindex $slower [expr {$index + 1}]], [llength $flops] flops, launch slack [format %.3f $slack] ns"
        set moved 1
      } else {
        replace_cell $cell $master
        lappend settled [get_full_name $cell]
        puts "partition eco skew: [get_full_name $cell] stays $master (launch slack would be [format %.3f $slack] ns)"
      }
    } else {
      lappend settled [get_full_name $cell]
    }
  }

  # Latest flop: a stronger lag buffer, or none
  set cell [eco_clock_driver $late_pin]
  if {!$moved && $cell ne "" && [string match eco_lag_clkbuf_* [get_full_name $cell]] && [get_full_name $cell] ni $settled} {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set index [lsearch -exact $slower $master]
    set flops [eco_driven_flops $cell]
    if {$index > 0} {
      replace_cell $cell [lindex $slower [expr {$index - 1}]]
      set slack [eco_capture_slack $flops]
      if {$slack >= $skew_slack} {
        puts "partition eco skew: $name $master to [lindex $slower [expr {$index - 1}]], [llength $flops] flops, capture slack [format %.3f $slack] ns"
        set moved 1
      } else {
        replace_cell $cell $master
        lappend settled $name
        puts "partition eco skew: $name stays $master (capture slack would be [format %.3f $slack] ns)"
      }
    } else {
      # Already the strongest: its flops go back on its input net. The
      # capture slack is judged before the move from the arrival that the
      # input net's driver gives.
      set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
      set input_driver [get_pins -of_objects $input_net -filter "direction==output"]
      set own_driver [get_pins -of_objects $cell -filter "direction==output"]
      set gain [expr {[eco_clock_arrival $own_driver] - [eco_clock_arrival $input_driver]}]
      set slack [expr {[eco_capture_slack $flops] - $gain}]
      set loads [llength [get_pins -of_objects $input_net -filter "direction==input"]]
      if {$slack >= $skew_slack && $loads - 1 + [llength $flops] <= 8} {
        set db_net [sta::sta_to_db_net $input_net]
        foreach flop $flops {
          set iterm [sta::sta_to_db_pin [get_pins -of_objects $flop -filter "lib_pin_name==CLK"]]
          $iterm disconnect
          $iterm connect $db_net
        }
        set db_inst [[ord::get_db_block] findInst $name]
        set out_net [[$db_inst findITerm X] getNet]
        odb::dbInst_destroy $db_inst
        odb::dbNet_destroy $out_net
        lappend clock_nets $db_net
        puts "partition eco skew: $name taken out, [llength $flops] flops back on [get_full_name $input_net], capture slack about [format %.3f $slack] ns"
        set moved 1
      } else {
        lappend settled $name
        puts "partition eco skew: $name stays (capture slack would be about [format %.3f $slack] ns, [expr {$loads - 1 + [llength $flops]}] loads)"
      }
    }
  }
  if {!$moved} { break }
  incr skew_steps
}
set rows [eco_flop_arrivals]
puts [format "partition eco skew: %d steps, flops from %.3f (%s) to %.3f ns (%s), spread %.3f against %.3f" $skew_steps \
  [lindex $rows 0 1] [lindex $rows 0 0] [lindex $rows end 1] [lindex $rows end 0] \
  [expr {[lindex $rows end 1] - [lindex $rows 0 1]}] $skew_goal]
