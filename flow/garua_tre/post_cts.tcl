# Register latency, port budgets and repair after the clock tree

set block [ord::get_db_block]
set partitions {u_part0 u_part1 u_part2 u_part3}
set_propagated_clock [all_clocks]

# Every clock net that drives no register is routed on Metal5 and TopMetal1,
# the trunk on a wide rule. With the platform's clock estimate of 2.5 ohm/um
# the partition ports read 0.6 ns later than routed, and the registers were
# balanced to that. Metal5 values stand for clock wires up to global routing.
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

# Long leaf nets
# Under 200 sinks the tree builder does not cluster, and the FIFO's tick
# branch came out with leaves of six flops spread over 1.2 mm (333 ps of
# clock slew at the typical corner). Where a tree net's pins spread wider
# than TOP_LEAF_SPAN, its register sinks are split off: each group of nearby
# registers gets a buffer of its own. That covers the tree's upper nets too,
# where the builder hung a register beside the next level's buffers.
set dbu [$block getDbUnitsPerMicron]
set leaf_span [expr {$::env(TOP_LEAF_SPAN) * $dbu}]
set leaf_master [[ord::get_db] findMaster $::env(TOP_LEAF_BUFFER)]
set leaf_buffers 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set sinks {}
  set xs {}
  set ys {}
  set skip 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set skip 1
    } elseif {[$iterm isInputSignal] && ![string match sg13g2_buf_* [$master getName]]} {
      lappend sinks [list $x $y $iterm]
    }
  }
  if {$skip || ![llength $sinks]} {
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread <= $leaf_span} {
    continue
  }
  set groups {}
  set group {}
  foreach sink [lsort -real -index 0 $sinks] {
    if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $leaf_span / 2} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  foreach group $groups {
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_$leaf_buffers]
    set leaf [odb::dbNet_create $block clock_leaf_net_$leaf_buffers]
    $leaf setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
  puts [format "Leaf split: %s, %d sinks over %.0f um, %d groups" [$net getName] [llength $sinks] \
    [expr {$spread / double($dbu)}] [llength $groups]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Partition latency from its slow view
# The view gives the insertion from core_clk to its registers as a
# min_clock_tree_path and a max_clock_tree_path arc. We take their mean.
set view [open $::env(TOP_PARTITION_VIEWS)/tre_partition_slow.lib]
set liberty [read $view]
close $view
set start [string first {pin("core_clk")} $liberty]
if {$start < 0} {
  utl::error FLW 921 "no core_clk pin in the partition's slow view"
}
set latency {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set at [string first "timing_type : $type" $liberty $start]
  if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $liberty -> value]} {
    utl::error FLW 922 "no $type on the partition's core_clk"
  }
  lappend latency $value
}
set inside [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]

# Register root delay
# Top registers meet the partitions' registers on every exchange, so their
# mean arrival is brought up to the partitions' mean with buffers ahead
# of the register root. The latest register stays under the block limit.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_fast]] {
    set name [get_full_name $pin]
    if {![string match u_clock_switch.* $name] && ![string match u_part* $name]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set balance_buffer $::env(TOP_CLOCK_BALANCE_BUFFER)

# Gated branches and SRAMs
# With a list of nets the tree builder does not balance a clock gate's
# branch or an SRAM against the register tree, and both came out up to 2 ns
# early. Each gets strong buffers ahead of its clock pin, then weak ones,
# until its sinks' mean arrival meets the ungated registers' mean. Buffers
# and not delay cells, since a delay cell is relatively slower at the fast
# corner than the tree it balances: three of them left an SRAM 0.3 ns late
# there and its inputs 0.5 ns short of hold.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          set sinks [concat $sinks [clock_sinks [$output getNet]]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}
proc mean_arrival {names} {
  return [mean [lmap name $names {get_property [get_pins $name] arrival_max_rise}]]
}
set branches {}
set gated {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match u_clock_switch.* [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_*lgcp* $master]} {
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    lappend branches [list [$inst getName]/CLK $sinks]
    set gated [concat $gated $sinks]
  } elseif {[string match RM_IHPSG13_* $master]} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match *_CLK $pin] && ![string match *BIST* $pin] && [$iterm getNet] != "NULL"} {
        lappend branches [list [$inst getName]/$pin [list [$inst getName]/$pin]]
        lappend gated [$inst getName]/$pin
      }
    }
  }
}
set ungated {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_fast]] {
  set name [get_full_name $pin]
  if {[lsearch -exact $gated $name] < 0 && ![string match u_clock_switch.* $name] && ![string match u_part* $name]} {
    lappend ungated $name
  }
}
# The SRAMs' clock pins are brought to TOP_SRAM_CLOCK_LEAD ahead of that
# mean. Balanced to the mean itself, A_CLK sat 0.5 ns after the ram_wdata
# flops, and A_DIN missed hold by 0.31 ns at the slow corner.
set reference [mean_arrival $ungated]
set padded 0
foreach branch $branches {
  lassign $branch clock_pin sinks
  if {![llength $sinks] || [lsearch [lmap clock [get_property [get_pins $clock_pin] clocks] {get_property $clock name}] clk_fast] < 0} {
    continue
  }
  set goal $reference
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects [get_pins $clock_pin]] ref_name]]} {
    set goal [expr {$reference - $::env(TOP_SRAM_CLOCK_LEAD)}]
  }
  set before [mean_arrival $sinks]
  foreach cell [list $balance_buffer sg13g2_buf_2] minimum {0.3 0.06} {
    set step 0.0
    while {$goal - [mean_arrival $sinks] > max($step / 2, $minimum)} {
      set was [mean_arrival $sinks]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $clock_pin] -buffer_name clock_balance_$padded \
        -net_name clock_balance_net_$padded
      incr padded
      estimate_parasitics -placement
      set step [expr {[mean_arrival $sinks] - $was}]
    }
  }
  puts [format "Branch balance: %s, %d sinks, mean %.3f to %.3f ns against %.3f" \
    $clock_pin [llength $sinks] $before [mean_arrival $sinks] $goal]
}

set ports [lmap name $partitions {get_property [get_pins $name/core_clk] arrival_max_rise}]
set target [expr {[mean $ports] + $inside}]
set ceiling [expr {$::env(TOP_MAX_INSERTION) - $::env(TOP_INSERTION_MARGIN)}]
set arrivals [register_arrivals]
puts [format "Register latency: partitions %.3f + %.3f ns, registers mean %.3f, latest %.3f (%d pins)" \
  [mean $ports] $inside [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
# Strong buffers close a large gap and weak ones the rest. No cell goes in that
# would take the latest register past the ceiling.
set added 0
foreach cell [list $balance_buffer sg13g2_buf_2] minimum {0.3 0.05} guess {0.15 0.1} {
  set step $guess
  while {$target - [mean $arrivals] > max($step / 2, $minimum)} {
    if {[tcl::mathfunc::max {*}$arrivals] + $step > $ceiling} {
      break
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins clock_register_root/A] \
      -buffer_name clock_register_delay_$added -net_name core_clk_register_delay_$added
    estimate_parasitics -placement
    set trial [register_arrivals]
    set step [expr {[mean $trial] - [mean $arrivals]}]
    set arrivals $trial
    incr added
  }
}
puts [format "Register latency: %d buffers, registers mean %.3f against %.3f, latest %.3f" \
  $added [mean $arrivals] $target [tcl::mathfunc::max {*}$arrivals]]

# Capture and ring trees in scan mode
# In scan_shift every domain runs on scan_clk through its test mux, so the
# capture and ring registers meet the core registers. Their trees were 2.5 ns
# shorter than the core's (scan-mode hold at -0.99 ns, port skew at 1.29 ns),
# so each gets buffers after its test mux until its insertion from the mux
# matches the core's.
proc clock_insertion {mux clock} {
  set start [get_property [get_pins $mux/X] arrival_max_rise]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    if {![string match u_clock_switch.* $name] && ![string match u_part* $name]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[mean $arrivals] - $start}]
}
set core_insertion [clock_insertion u_core_test_mux.u_cell clk_fast]
foreach {mux clock} {u_capture_test_mux.u_cell cap_clk u_ring_test_mux.u_cell ring_clk} {
  set before [clock_insertion $mux $clock]
  set count 0
  foreach cell [list $balance_buffer sg13g2_buf_2] minimum {0.3 0.05} {
    set step 0.0
    while {$core_insertion - [clock_insertion $mux $clock] > max($step / 2, $minimum)} {
      set was [clock_insertion $mux $clock]
      set net [[[[$block findInst $mux] findITerm X] getNet] getName]
      set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
      insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ${clock}_scan_balance_$count \
        -net_name ${clock}_scan_balance_net_$count
      incr count
      estimate_parasitics -placement
      set step [expr {[clock_insertion $mux $clock] - $was}]
    }
  }
  puts [format "Scan balance: %s insertion %.3f to %.3f ns against the core's %.3f, %d buffers" \
    $clock $before [clock_insertion $mux $clock] $core_insertion $count]
}

foreach name $partitions {
  puts [format "Clock trunk: %s/core_clk at %.3f ns after the tree" $name [get_property [get_pins $name/core_clk] arrival_max_rise]]
}

# Scan nets
# The functional SDC holds scan_mode and the chain inputs constant, and
# repair_design leaves a constant net alone, so they are freed for it here.
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
repair_design_helper

# Port budgets follow the tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
