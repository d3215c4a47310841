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
