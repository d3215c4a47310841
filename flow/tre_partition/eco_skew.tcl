# Skew bound on tre_partition, sourced by eco.tcl when ECO_SKEW_GOAL is set
#
# Leads and lags spread the flops' clock arrivals, and a partition allows
# 0.6 ns at the slow corner. After the rehome step below, the earliest
# flops' launch buffers are made weaker and the latest flops' lag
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

# Rehome, once a round, with ECO_SKEW_REHOME_UM set. A flop clocked more
# than the goal before the latest flop moves to a leaf net of its own clock
# tree (the nets below the same clock gate or port) whose driver lies within
# ECO_SKEW_REHOME_UM and arrives nearest 0.05 ns after the bound, where a
# leaf has room under the fanout limit of 8. A launch buffer left without a
# load goes. This undoes a lead that weakening cannot undo, since a launch
# buffer hangs from a net above the flop's own leaf; the paths that the flop
# launches lose what the lead gave them, and the setup repair that follows
# takes them up.
proc eco_clock_root {net} {
  set chain [eco_clock_chain_nets $net]
  return [get_full_name [lindex $chain end]]
}
proc eco_clock_chain_nets {net} {
  set chain [list $net]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { break }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { break }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
    set net [get_nets [[$input getNet] getName]]
    lappend chain $net
  }
  return $chain
}
set rehome_um [eco_setting ECO_SKEW_REHOME_UM]
if {$rehome_um ne "" && ![info exists ::eco_rehomed]} {
  set ::eco_rehomed 1
  set rows [eco_flop_arrivals]
  set latest [lindex $rows end 1]
  set bound [expr {$latest - $skew_goal}]
  set target [expr {$bound + 0.05}]
  set early {}
  foreach row $rows {
    if {[lindex $row 1] >= $bound} { break }
    lappend early [lindex $row 0]
  }
  # Leaf nets: those that clock a core_clk flop, each with its driver's
  # arrival, location, load count and tree root.
  set leaves [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $leaves $name]} { continue }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { continue }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
    dict set leaves $name [list [eco_clock_arrival $driver] [eco_pin_location $driver] \
      [llength [get_pins -of_objects $net -filter "direction==input"]] [eco_clock_root $net]]
  }
  set rehomed 0
  foreach pin_name $early {
    set pin [get_pins $pin_name]
    set old_net [get_nets -of_objects $pin]
    set root [eco_clock_root $old_net]
    lassign [eco_pin_location $pin] px py
    set best ""
    set best_error 1e9
    dict for {name entry} $leaves {
      lassign $entry arrival location loads leaf_root
      if {$leaf_root ne $root || $loads >= 8 || $arrival < $bound + 0.02 || $arrival > $latest} { continue }
      lassign $location dx dy
      if {abs($px - $dx) + abs($py - $dy) > $rehome_um} { continue }
      if {abs($arrival - $target) < $best_error} {
        set best_error [expr {abs($arrival - $target)}]
        set best $name
      }
    }
    set before_arrival [eco_clock_arrival $pin]
    if {$best eq ""} {
      puts "partition eco rehome: $pin_name at [format %.3f $before_arrival] ns has no leaf within $rehome_um um, left"
      continue
    }
    set old_db [sta::sta_to_db_net $old_net]
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [get_nets $best]]
    lappend clock_nets [sta::sta_to_db_net [get_nets $best]]
    dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
    # A launch buffer left with no load goes, and its input net is routed
    # again.
    set gone ""
    if {[llength [$old_db getITerms]] == 1} {
      set driver_iterm [lindex [$old_db getITerms] 0]
      set driver_inst [$driver_iterm getInst]
      if {[string match eco_launch_clkbuf_* [$driver_inst getName]]} {
        set gone [$driver_inst getName]
        set input_net [[$driver_inst findITerm A] getNet]
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $old_db
        lappend clock_nets $input_net
      }
    }
    if {$gone eq ""} { lappend clock_nets $old_db }
    puts "partition eco rehome: $pin_name from [format %.3f $before_arrival] ns to $best ([format %.3f [eco_clock_arrival [get_pins $pin_name]]] ns)[expr {$gone ne "" ? ", $gone removed" : ""}]"
    incr rehomed
  }
  puts "partition eco rehome: $rehomed of [llength $early] flops before [format %.3f $bound] ns moved"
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
