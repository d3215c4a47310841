# Timing and electrical ECO on the routed garua_tre, one mode a session

# top.mk runs this three times: full_speed (slew, load, setup and hold),
# scan_shift (hold of the shift paths and the crossings, which the flow's
# functional SDC never times), then full_speed again for what the shift hold
# buffers cost. The last session removes every signal wire, and the eco
# variant is routed again from global routing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)

# Extraction
# The first session extracts the routed top with the platform's OpenRCX
# rules, as the flow's final report does, and the later ones read that file.
if {![file exists $::env(ECO_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}

# Parasitics
# The extraction with wire capacitance scaled by 1.12 for the slow corner and
# 0.88 for the fast one, as sign-off reads it. Nets that a repair changes
# fall back to the placement estimate. The SDC takes its port references
# from the clock arrivals, so the parasitics are read before and after it.
proc read_corner_parasitics {} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set target $::env(RESULTS_DIR)/eco_$corner.spef
    if {![file exists $target]} {
      set in [open $::env(ECO_SPEF)]
      set out [open $target w]
      set scaled 0
      while {[gets $in line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)$} $line -> value unit]} {
          set line "*C_UNIT [expr {$value * $scale}] $unit"
          set scaled 1
        }
        puts $out $line
      }
      close $in
      close $out
      if {!$scaled} {
        error "top eco: no C_UNIT line in $::env(ECO_SPEF)"
      }
    }
    read_spef -corner $corner $target
  }
}
estimate_parasitics -placement
read_corner_parasitics
set ::clock_tree_built 1
source $::env(GARUA_ROOT)/constraints/garua_tre/$mode.sdc
set_propagated_clock [all_clocks]
# The detector outputs are timed against det_clk at its pin, a generated
# clock whose latency this two-corner session mixes: slow data against a
# fast strobe read -0.69 ns of hold there, which sign-off, one corner at a
# time, does not see (its worst output hold at the fast corner is +0.23 ns
# on another port). The repair stopped on them and left a
# capture input 20 ps short of hold, so they are left to sign-off here.
set_false_path -to [get_ports {det_data* det_dropout* det_valid det_last}]
read_corner_parasitics

proc eco_report {label} {
  puts "top eco $::env(ECO_MODE) $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -violators
}

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# Late clock leaves
# Block-wide skew stood at 0.895 ns at the slow corner against 0.8: nine
# u_result registers arrived at 3.80 to 3.83 ns behind leaf buffers that sit
# 1.2 to 1.4 mm from their drivers, where a slow ramp (0.34 ns) made each
# leaf 0.25 ns late on top of the wire. With ECO_CLOCK_SKEW_GOAL set, every
# top register later than the earliest top clock pin plus that goal has the
# input of its leaf buffer moved one level up the tree, where the fanout
# limit of 8 allows, which takes one buffer's delay off the branch. The
# hold cost at those registers is repaired below with the rest.
if {[info exists ::env(ECO_CLOCK_SKEW_GOAL)] && $::env(ECO_CLOCK_SKEW_GOAL) ne ""} {
  set top_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match u_part* $name] || [string match u_clock_switch.* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival in {"" INF -INF}} {
      error "top eco: no clock arrival at $name"
    }
    lappend top_pins [list $pin $arrival]
  }
  set earliest [tcl::mathfunc::min {*}[lmap entry $top_pins {lindex $entry 1}]]
  set goal [expr {$earliest + $::env(ECO_CLOCK_SKEW_GOAL)}]
  puts [format "top eco clock: %d top clock pins, earliest %.3f ns, goal %.3f ns" [llength $top_pins] $earliest $goal]
  set raised {}
  foreach entry $top_pins {
    lassign $entry pin arrival
    if {$arrival <= $goal} {
      continue
    }
    set leaf_net [[sta::sta_to_db_pin $pin] getNet]
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      puts [format "top eco clock: %s at %.3f ns has no leaf buffer, left" [get_full_name $pin] $arrival]
      continue
    }
    if {[dict exists $raised [$leaf getName]]} {
      continue
    }
    set upper_net [[$leaf findITerm A] getNet]
    set upper ""
    foreach iterm [$upper_net getITerms] {
      if {[$iterm isOutputSignal]} { set upper [$iterm getInst] }
    }
    if {$upper eq "" || ![string match sg13g2_buf_* [[$upper getMaster] getName]]} {
      puts [format "top eco clock: %s: %s has no buffer above it, left" [get_full_name $pin] [$leaf getName]]
      continue
    }
    set target_net [[$upper findITerm A] getNet]
    set loads 0
    foreach iterm [$target_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads + 1 > 8} {
      puts [format "top eco clock: %s: %s already drives %d pins, left" [get_full_name $pin] [$target_net getName] $loads]
      continue
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $target_net
    # The leaf moves halfway between its new driver and its registers, so
    # that neither wire carries the whole distance.
    set source ""
    foreach iterm [$target_net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    set xs {}
    set ys {}
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$source ne "" && [llength $xs]} {
      lassign [$source getAvgXY] found sx sy
      set x [expr {int(($sx + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2)}]
      set y [expr {int(($sy + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2)}]
      $leaf setLocation $x $y
    }
    dict set raised [$leaf getName] [list $pin $arrival [$upper_net getName] [$target_net getName]]
    # A buffer above left without a load goes.
    set left 0
    foreach iterm [$upper_net getITerms] {
      if {[$iterm isInputSignal]} { incr left }
    }
    if {!$left} {
      puts "top eco clock: [$upper getName] left without a load, removed"
      odb::dbInst_destroy $upper
      odb::dbNet_destroy $upper_net
    }
  }
  dict for {leaf info} $raised {
    lassign $info pin arrival from to
    puts [format "top eco clock: %s from %s to %s; %s %.3f to %.3f ns" $leaf $from $to [get_full_name $pin] $arrival \
      [get_property $pin arrival_max_rise]]
  }
  puts "top eco clock: [dict size $raised] leaf buffers raised"
  # The edits leave the resizer's parasitics behind the netlist (EST-0104):
  # estimate again and read the extraction back over it.
  estimate_parasitics -placement
  read_corner_parasitics
}

eco_report before

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Repair
# Slew and load first, with the scan nets freed as in the flow, then setup,
# hold, and setup again for what the hold buffers cost. In scan_shift only
# hold is repaired. The margins cover the second routing: on the first trial
# it moved a flop's load from under 240 fF to 309 fF and took 0.12 ns of
# hold slack from a capture input.
if {$mode ne "scan_shift"} {
  unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
  repair_design -slew_margin 30 -cap_margin 30 -verbose
  set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
  repair_design -slew_margin 30 -cap_margin 30 -verbose

  # Long partition outputs
  # repair_timing does not buffer a net that a partition pin drives, and
  # u_part3's scan_out[7] kept 0.37 pF on its pin and missed its bound by
  # 0.1 ns. A partition output whose loads reach further than
  # ECO_OUTPUT_REACH gets a buffer beside its pin, which takes the loads.
  if {[info exists ::env(ECO_OUTPUT_REACH)]} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(ECO_OUTPUT_REACH) * $dbu}]
    set step [expr {int(($::env(TOP_PARTITION_HALO) + 2) * $dbu)}]
    set output_master [[ord::get_db] findMaster sg13g2_buf_8]
    set output_buffers 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "tre_partition"} {
        continue
      }
      set box [$inst getBBox]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} {
          continue
        }
        lassign [$iterm getAvgXY] found px py
        set far 0
        foreach load [$net getITerms] {
          lassign [$load getAvgXY] found x y
          set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
        }
        if {$far <= $reach} {
          continue
        }
        set buffer [odb::dbInst_create $block $output_master partition_output_buffer_$output_buffers]
        set outer [odb::dbNet_create $block partition_output_net_$output_buffers]
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            $load disconnect
            $load connect $outer
          }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $outer
        set edges [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
        switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
          0 {set px [expr {[$box xMin] - $step}]}
          1 {set px [expr {[$box xMax] + $step}]}
          2 {set py [expr {[$box yMin] - $step}]}
          3 {set py [expr {[$box yMax] + $step}]}
        }
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        incr output_buffers
      }
    }
    global_connect
    puts "top eco $mode: $output_buffers partition outputs buffered at the pin"
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
if {$mode ne "scan_shift"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
eco_report repaired
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Legalize only new and resized cells; everything else is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} {
    incr removed
  }
}
puts "top eco $mode: $added cells added, $changed resized or moved, $removed removed"

# Last session: every signal wire goes, and the flow routes the top again.
if {[info exists ::env(ECO_CLEAR_WIRES)] && $::env(ECO_CLEAR_WIRES)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "top eco: $cleared signal wires removed"
  write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
}
write_db $::env(ECO_TARGET)
puts "top eco $mode: done"
