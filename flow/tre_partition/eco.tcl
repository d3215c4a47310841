# Timing and electrical ECO on the routed tre_partition
#
# Reads a routed database with its extracted parasitics, moves the SRAM clock
# pins ahead of the flops, runs the clock steps that the round sets, sizes
# drivers for slew, load and setup, adds hold delay cells and legalizes only
# what changed. Only the touched nets get new guides. With ECO_KEEP_WIRES
# set, every other net keeps its wire; otherwise detailed routing starts
# afresh.
#
# Parasitics: sign-off's extraction of the database (ECO_SPEF_DIR), or else
# the flow's own (6_final.spef) with wire capacitance scaled by 1.12 for the
# slow corner and 0.88 for the fast one. Sizing keeps every net, so the
# extraction stays valid; buffers that the repair would add have no wire
# here, so only hold delay cells, SRAM pin buffers and resized drivers go in.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(GARUA_ROOT)/constraints/tre_partition/full_speed.sdc
# With ECO_MAX_SLEW set, the session holds every pin to that slew (ns), below
# the Liberty limit, since sign-off's extraction reads slews a little above
# this session's.
if {[info exists ::env(ECO_MAX_SLEW)] && $::env(ECO_MAX_SLEW) ne ""} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Corner parasitics
proc scaled_spef {source target scale} {
  set in [open $source]
  set out [open $target w]
  set done 0
  while {[gets $in line] >= 0} {
    if {!$done && [string match {\*C_UNIT *} $line]} {
      if {![regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)$} $line -> value unit]} {
        error "partition eco: unreadable C_UNIT line: $line"
      }
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set done 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$done} { error "partition eco: no C_UNIT line in $source" }
}
# With ECO_SPEF_DIR set, the session reads the extraction of the sign-off
# run instead (its parasitics folder: one extraction, written once for each
# corner), so that it starts from the slack that sign-off reads; the flow's
# own extraction read 0.18 ns better than sign-off on the same database.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    set path $spef_dir/$file
    if {![file exists $path]} { error "partition eco: no sign-off extraction $path" }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    if {$divider eq ""} { error "partition eco: no DIVIDER line in $path" }
    sta::set_path_divider $divider
    read_spef -corner $corner $path
    sta::set_path_divider /
    puts "partition eco: $corner parasitics from $path"
  }
} else {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    scaled_spef $base/6_final.spef $::env(RESULTS_DIR)/eco_$corner.spef $scale
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
}

# Connections of every signal net before the edits, so that a net whose pins
# change is routed again even where no cell on it moved (a clock pin moved to
# another net, a buffer taken out).
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set net_pins_before [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  dict set net_pins_before [$net getName] [eco_net_pins $net]
}

proc eco_report {label} {
  puts "partition eco $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -violators
}

# Routing guides
# The base guides stay for every net the ECO leaves alone, and the touched
# nets get new ones. A full reroute from fresh global routing detoured a
# dozen interface nets by up to 1.6 mm through the gap between the north
# SRAMs, and keeping the old wires blocked SRAM pins (DRT-1231).
remove_fillers
source $::env(GARUA_ROOT)/flow/common/fastroute.tcl
global_route -start_incremental

# SRAM clock lead
# The tree builder balanced the SRAMs' core_clk pins to the flops through
# delay buffers. The memories should be clocked about 0.3 ns ahead of the
# mean flop arrival, which shortens their read paths, and their inputs get
# delay cells for hold instead. Each pin moves up its delay chain to the net
# whose arrival is nearest that target, and buffers left without a load go.
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival in {"" INF -INF}} { error "partition eco: no clock arrival at [get_full_name $pin]" }
  return $arrival
}
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  lappend arrivals [clock_arrival $pin]
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set lead_target [expr {$flop_mean - $::env(ECO_SRAM_LEAD)}]
puts "partition eco clock: [llength $arrivals] core_clk flops, mean arrival [format %.3f $flop_mean] ns, SRAM target [format %.3f $lead_target] ns"

set block [ord::get_db_block]
set moved_pins {}
set clock_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_*"] -filter "direction==input"] {
  set name [get_full_name $pin]
  if {![regexp {/(A|B)_CLK$} $name]} { continue }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "core_clk"} { continue }
  set start [clock_arrival $pin]
  set best_net [get_nets -of_objects $pin]
  set best [expr {abs($start - $lead_target)}]
  set net $best_net
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { break }
    set cell [get_cells -of_objects $driver]
    if {![string match delaybuf_* [get_full_name $cell]]} { break }
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set net [get_nets -of_objects $input]
    set arrival [clock_arrival [get_pins -of_objects $net -filter "direction==output"]]
    if {abs($arrival - $lead_target) < $best} {
      set best [expr {abs($arrival - $lead_target)}]
      set best_net $net
    }
  }
  set from [get_full_name [get_nets -of_objects $pin]]
  set to [get_full_name $best_net]
  if {$from ne $to} {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $best_net]
    lappend moved_pins $name
    lappend clock_nets [$iterm getNet]
  }
  puts "partition eco clock: $name from $from ([format %.3f $start] ns) to $to"
}

# Delay buffers left driving nothing
set removed_buffers 1
while {$removed_buffers} {
  set removed_buffers 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} { continue }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { continue }
    puts "partition eco clock: [$inst getName] left without a load, removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed_buffers
  }
}
if {[llength $moved_pins]} {
  puts "partition eco clock: [llength $moved_pins] SRAM clock pins moved"
}
foreach pin $moved_pins {
  puts "partition eco clock: $pin now [format %.3f [clock_arrival [get_pins $pin]]] ns"
}

# Cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Useful skew and clock wire splits, in the rounds that ask for them
set clock_steps {}
foreach name {ECO_LAUNCH_LEAD ECO_CLOCK_SPLIT_UM ECO_CAPTURE_LAG_BELOW ECO_SKEW_GOAL} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { lappend clock_steps $name }
}
if {[llength $clock_steps]} {
  source $::env(GARUA_ROOT)/flow/tre_partition/eco_clock.tcl
}
set skew_bound [expr {[info exists ::env(ECO_SKEW_GOAL)] && $::env(ECO_SKEW_GOAL) ne ""}]
if {$skew_bound} {
  source $::env(GARUA_ROOT)/flow/tre_partition/eco_skew.tcl
}

eco_report before
report_checks -path_delay max -group_path_count 3 -format end

# Slew and load by sizing
# Buffers that the repair would add have no extracted wire, so a fanout
# buffer looks free here and comes out a buf_1 on 300 fF after routing. Each
# driver of a slew or load miss is sized up instead; an SRAM output, which
# cannot be sized, gets one buffer beside its pin.
proc larger_cell {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} { return "" }
  set best ""
  set best_size 1000
  foreach cell [get_lib_cells */${stem}*] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {!$barred && [regexp "^${stem}(\\d+)\$" $name -> other] && $other > $size && $other < $best_size} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

proc electrical_drivers {} {
  # With ECO_SCAN_LOADS set, scan_en is freed for the check, as in
  # scan_shift: held at 0, its fanout tree is a constant net whose loads go
  # unchecked (a clean rebuild's round seven left one of its buffers 0.9 fF
  # over 300 at sign-off).
  set scan_loads [expr {[info exists ::env(ECO_SCAN_LOADS)] && $::env(ECO_SCAN_LOADS) eq "1"}]
  if {$scan_loads} { unset_case_analysis [get_ports scan_en] }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  if {$scan_loads} { set_case_analysis 0 [get_ports scan_en] }
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "partition eco electrical: no pin $name"
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} { dict set drivers [get_full_name $driver] [get_full_name $net] }
  }
  # With ECO_SRAM_SLEW set, an SRAM input slower than that (ns) counts as a
  # miss too: a routed layout read an A_DIN pin 5 ps over the view's 0.6 ns
  # that its session had read just under it.
  if {[info exists ::env(ECO_SRAM_SLEW)] && $::env(ECO_SRAM_SLEW) ne ""} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_*"] -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $::env(ECO_SRAM_SLEW)} { continue }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { continue }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] == 1} {
        puts "partition eco electrical: [get_full_name $pin] slew [format %.3f $slew] ns, over $::env(ECO_SRAM_SLEW)"
        dict set drivers [get_full_name $driver] [get_full_name $net]
      }
    }
  }
  return $drivers
}

set sized 0
set pin_buffers 0
set buffered {}

# New cells and nets carry the round's name: an earlier round's
# eco_pin_net_0 still exists.
set eco_round [file tail $::env(RESULTS_DIR)]
proc sram_pin_buffer {pin net} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name ${::eco_round}_pin_buffer_$::pin_buffers -net_name ${::eco_round}_pin_net_$::pin_buffers
  incr ::pin_buffers
}

# SRAM outputs near their load limit
# Each round's new routing moves an SRAM output's load by a few tenths of a
# fF, and rounds four and five each left a different pin 0.45 to 0.5 fF over
# the SRAM view's 64 fF, which this session's parasitics did not show as a
# miss. With ECO_SRAM_CAP_MARGIN set, every SRAM output whose net holds more
# than that fraction of ECO_SRAM_CAP_LIMIT (pF) gets its buffer now.
if {[info exists ::env(ECO_SRAM_CAP_MARGIN)] && $::env(ECO_SRAM_CAP_MARGIN) ne ""} {
  set cap_bound [expr {$::env(ECO_SRAM_CAP_MARGIN) * $::env(ECO_SRAM_CAP_LIMIT)}]
  set near_limit {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_*"] -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    # An unconnected output gives NULL.
    if {$net in {"" NULL}} { continue }
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
      error "partition eco electrical: no capacitance for [get_full_name $net]"
    }
    if {$load <= $cap_bound} { continue }
    puts "partition eco electrical: [get_full_name $pin] drives [format %.4f $load] pF, over [format %.4f $cap_bound]"
    lappend near_limit [get_full_name $pin]
  }
  # Buffers go in once every load has been read, each pin found again by
  # name, since a buffer insertion leaves older handles stale.
  foreach name $near_limit {
    dict set buffered $name 1
    set pin [get_pins $name]
    sram_pin_buffer $pin [get_nets -of_objects $pin]
  }
}
foreach round {1 2 3} {
  set drivers [electrical_drivers]
  if {![dict size $drivers]} { break }
  dict for {driver net_name} $drivers {
    set pin [get_pins $driver]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match RM_* $master]} {
      # The SRAM pin keeps the old net and its extracted wire, so the miss
      # stays in view after the buffer goes in: one buffer a pin.
      if {[dict exists $buffered $driver]} { continue }
      dict set buffered $driver 1
      sram_pin_buffer $pin [get_nets $net_name]
      continue
    }
    set larger [larger_cell $master]
    if {$larger eq ""} {
      # A gate with no larger size drives its long wire through one buffer
      # beside it instead.
      if {[dict exists $buffered $driver]} { continue }
      dict set buffered $driver 1
      puts "partition eco electrical: $driver ($master) has no larger size, buffered"
      sram_pin_buffer $pin [get_nets $net_name]
      continue
    }
    replace_cell $cell $larger
    incr sized
  }
}
puts "partition eco electrical: $sized drivers sized up, $pin_buffers pin buffers"

# Setup by sizing and pin swaps, hold with delay cells (scan_en freed as at
# the clock tree, so that shift paths get hold repair too), then setup again
# for what the hold cells cost
# A pin swap moves a net to a pin that its extracted network does not hold,
# and the timer then reads the swapped arc with no wire: a session on
# sign-off's extraction gained 0.35 ns by swaps that its routed layout did not
# keep. With ECO_SKIP_PIN_SWAP set, setup is repaired by sizing alone.
set setup_skips {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
if {[info exists ::env(ECO_SKIP_PIN_SWAP)] && $::env(ECO_SKIP_PIN_SWAP) eq "1"} {
  lappend setup_skips -skip_pin_swap
}
proc eco_repair_timing {} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$::setup_skips -verbose
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$::setup_skips -verbose
}
eco_repair_timing

# The setup repair leaves room for more skew steps. Up to three more passes
# of both while the spread is over the goal.
for {set pass 0} {$skew_bound && $pass < 3} {incr pass} {
  set rows [eco_flop_arrivals]
  if {[lindex $rows end 1] - [lindex $rows 0 1] <= $::env(ECO_SKEW_GOAL)} { break }
  source $::env(GARUA_ROOT)/flow/tre_partition/eco_skew.tcl
  if {!$skew_steps} { break }
  eco_repair_timing
}
eco_report repaired
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Legalize only new and resized cells: everything else is locked meanwhile.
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
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed 0
set added 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $clock_nets { dict set touched [$net getName] $net }
puts "partition eco: $added cells added, $changed resized or moved"

global_route -end_incremental
puts "partition eco: [dict size $touched] nets with new guides"

# With ECO_KEEP_WIRES set, only the wires of nets whose pins changed or
# whose cells moved or were resized go, and every other net keeps the wire
# that the extraction read. Otherwise every signal wire goes, and detailed
# routing starts again from the guides: each such round lost 0.1 to 0.3 ns
# of the setup slack that its session read.
set keep_wires [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES) eq "1"}]
set cleared 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set name [$net getName]
  if {$keep_wires && ![dict exists $touched $name] && [dict exists $net_pins_before $name]
      && [dict get $net_pins_before $name] eq [eco_net_pins $net]} {
    incr kept
    continue
  }
  odb::dbWire_destroy $wire
  incr cleared
}
puts "partition eco: $cleared signal wires removed, $kept kept"

source $::env(GARUA_ROOT)/flow/tre_partition/rename_scan.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "partition eco: done"
