# Electrical and setup repair of the routed top after its ECO
#
# The ECO's second routing can leave a net longer than its session saw: on
# the round-seven views the sample-address net behind place10330 (a buf_2
# to three partitions) came out at 684 fF against 600 at the slow corner.
# This session reads the routed top with its own extraction at the corners'
# capacitance, sizes up every driver of a slew or load miss and the slowest
# stage of every path short of setup, legalizes only those cells, keeps the
# guides of every other net and routes again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics
# The extraction of the routed top, with wire capacitance scaled by 1.12 for
# the slow corner and 0.88 for the fast one, as sign-off reads it.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set target $::env(RESULTS_DIR)/eco_final_$corner.spef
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
    error "top final eco: no C_UNIT line in $::env(ECO_SPEF)"
  }
  read_spef -corner $corner $target
}
set ::clock_tree_built 1
source $::env(GARUA_ROOT)/constraints/garua_tre/full_speed.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]


proc final_report {label} {
  puts "top final eco $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
final_report before

# Drivers of slew and load misses
# A partition output buffered here keeps its old extraction in this session,
# so its net is left to sign-off's.
set ::buffered_outputs {}
proc miss_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1 && ![dict exists $::buffered_outputs [get_full_name $driver]]} {
      dict set drivers [get_full_name $driver] 1
    }
  }
  return [dict keys $drivers]
}

proc larger_cell {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach cell [get_lib_cells */${stem}*] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && [regexp "^${stem}(\\d+)\$" $name -> other] && $other > $size && $other < $best_size} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

# Load margin
# This routing moves loads by a few fF: on the repaired RTL's views a buf_8
# net came out at 602 fF against 600. With ECO_FINAL_CAP_LIMIT set, the
# output of every cell that has a larger size is held to that load (pF)
# while drivers are sized, where it is below Liberty's limit, and a cell
# sized to the largest drive goes back to Liberty's. The misses left at the
# end are judged at Liberty's limits alone.
set margin_pins {}
if {[info exists ::env(ECO_FINAL_CAP_LIMIT)] && $::env(ECO_FINAL_CAP_LIMIT) ne ""} {
  set sizable {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $sizable $master]} {
      dict set sizable $master [expr {[string match sg13g2_* $master] && [larger_cell $master] ne ""}]
    }
    if {[dict get $sizable $master]} {
      lappend margin_pins {*}[get_pins -of_objects $cell -filter "direction==output"]
    }
  }
  set_max_capacitance $::env(ECO_FINAL_CAP_LIMIT) $margin_pins
  puts "top final eco: [llength $margin_pins] sizable outputs held to $::env(ECO_FINAL_CAP_LIMIT) pF"
}

remove_fillers
source $::env(GARUA_ROOT)/flow/common/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set net_pins_before [$net getName] [net_pins $net]
  }
}

# Register root advance
# The tree step put buffers ahead of the top's register root until the top
# registers' mean arrival met the partitions' mean at placement. On the
# routed layout the top's registers came out 0.17 ns after the partitions'
# mean (3.976 against 3.803 ns, slow corner with late derate, flat across
# both levels), and the top's latest register 0.897 ns after the partitions'
# earliest, against the block-wide skew limit of 0.8 ns. With
# ECO_FINAL_REGISTER_STAGES set, that many of those buffers are taken out,
# nearest the root first, which moves every top register and SRAM clock pin
# earlier by one buffer's delay and leaves the partitions as they are. On
# the layout placed on round three's views one stage (about 0.1 ns) was
# taken out, since the core-to-ring and core-to-capture paths of scan shift,
# whose trees do not move, kept 0.17 ns of hold at the fast corner. The top
# that the flow places on round four's views came out with its latest
# register 0.818 ns after the partitions' earliest flop with one stage out;
# with two (0.24 ns in this session) sign-off's slack passes in every mode
# and block-wide skew is 0.775 ns, the top's own spread from the velocity
# SRAMs' clock pins to its latest FIFO register. The SRAM clock pins are
# then brought back to TOP_SRAM_CLOCK_LEAD
# ahead of the registers' new mean, as the tree step placed them, with
# strong buffers for a large gap and weak ones for the rest.
proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_fast]] {
    set name [get_full_name $pin]
    if {![string match u_clock_switch.* $name] && ![string match u_part* $name]
        && ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival in {"" INF -INF}} {
      error "top final eco: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}
if {[info exists ::env(ECO_FINAL_REGISTER_STAGES)] && $::env(ECO_FINAL_REGISTER_STAGES) > 0} {
  set register_pins [top_register_pins]
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[string match *_CLK $pin_name] && ![string match *BIST* $pin_name] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$inst getName]/$pin_name]
        if {[lsearch [lmap clock [get_property $pin clocks] {get_property $clock name}] clk_fast] >= 0} {
          lappend sram_pins $pin
        }
      }
    }
  }
  set before_mean [mean_arrival $register_pins]
  set before_latest [tcl::mathfunc::max {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]]
  foreach pin $sram_pins {
    puts [format "top final eco clock: %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set root [$block findInst clock_register_root]
  if {$root eq "NULL"} {
    error "top final eco: no clock_register_root"
  }
  for {set stage 0} {$stage < $::env(ECO_FINAL_REGISTER_STAGES)} {incr stage} {
    set net [[$root findITerm A] getNet]
    set delay ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set delay [$iterm getInst]
      }
    }
    if {$delay eq "" || ![string match clock_register_delay_* [$delay getName]]} {
      error "top final eco: no register delay buffer ahead of clock_register_root"
    }
    set upstream [[$delay findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $delay} {
        $iterm disconnect
        $iterm connect $upstream
      }
    }
    set name [$delay getName]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    puts "top final eco clock: $name taken out ahead of the register root"
  }
  set register_pins [top_register_pins]
  set mean [mean_arrival $register_pins]
  puts [format "top final eco clock: top registers' mean %.3f to %.3f ns, latest %.3f to %.3f ns" \
    $before_mean $mean $before_latest [tcl::mathfunc::max {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]]]
  set goal [expr {$mean - $::env(TOP_SRAM_CLOCK_LEAD)}]
  set added 0
  foreach pin $sram_pins {
    set start [get_property $pin arrival_max_rise]
    foreach cell [list $::env(TOP_CLOCK_BALANCE_BUFFER) sg13g2_buf_2] minimum {0.3 0.06} {
      set step 0.0
      while {$goal - [get_property $pin arrival_max_rise] > max($step / 2, $minimum)} {
        set was [get_property $pin arrival_max_rise]
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clock_sram_final_$added \
          -net_name clock_sram_final_net_$added
        incr added
        set step [expr {[get_property $pin arrival_max_rise] - $was}]
      }
    }
    puts [format "top final eco clock: %s from %.3f to %.3f ns against %.3f" [get_full_name $pin] $start \
      [get_property $pin arrival_max_rise] $goal]
  }
}
# Slow clock ramps at top registers
# The ECO raises a late leaf buffer one level up the tree and moves it
# halfway towards its new driver. On the clean rebuild's top that left one
# capture flop, u_capture.beat_data[27], alone at the end of 700 um of leaf
# wire: 157 ps of clock ramp at the typical corner against sign-off's 150 ps
# (212 ps at the slow corner, which this session reads), and a hold time
# that grows with the ramp. With ECO_FINAL_CLOCK_SLEW set, each top register
# clock pin whose ramp at the slow corner is above it gets a buffer of its
# own beside the flop. The buffer delays that flop's clock by its own
# delay; the hold repair below takes up what that costs the flop's inputs.
# insert_buffer may add a number to the names that it is given, so a new
# cell is found as the driver of the pin that it took over.
proc inserted_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set ::clock_sink_buffers 0
if {[info exists ::env(ECO_FINAL_CLOCK_SLEW)] && $::env(ECO_FINAL_CLOCK_SLEW) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set slow_pins {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_part* $name]
        || [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew in {"" INF -INF}} {
      error "top final eco: no clock ramp at $name"
    }
    if {$slew > $::env(ECO_FINAL_CLOCK_SLEW)} {
      lappend slow_pins [list $pin $slew]
    }
  }
  foreach entry $slow_pins {
    lassign $entry pin slew
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] found x y
    set index $::clock_sink_buffers
    insert_buffer -buffer_cell $::env(TOP_LEAF_BUFFER) -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_sink_final_$index -net_name clock_sink_final_net_$index
    set buffer [inserted_driver $pin]
    if {$buffer eq "" || ![string match clock_sink_final_$index* [$buffer getName]]} {
      error "top final eco: no buffer clock_sink_final_$index for $name"
    }
    [[$buffer findITerm X] getNet] setSigType CLOCK
    lassign [$buffer getLocation] bx by
    puts [format "top final eco clock: %s placed at (%.1f, %.1f) um, pin at (%.1f, %.1f) um" [$buffer getName] \
      [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr ::clock_sink_buffers
    puts [format "top final eco clock: %s ramp %.3f ns, buffered beside it (%s); ramp %.3f ns, arrival %.3f to %.3f ns" \
      $name $slew [$buffer getName] [get_property $pin slew_max] $arrival [get_property $pin arrival_max_rise]]
  }
  puts "top final eco clock: $::clock_sink_buffers register clock pins buffered for their ramp"
}

# A partition output has no larger size, so a buffer goes beside its pin
# and takes the net's loads, as in the ECO. On round one's views the link
# from u_part1's nbr_lo_out[10] to its repeater reached 2.63 ns of slew
# against 2.51.
proc buffer_partition_output {pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {int(($::env(TOP_PARTITION_HALO) + 2) * $dbu)}]
  lassign [split $pin_name /] inst_name term_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $term_name]
  set net [$iterm getNet]
  set box [$inst getBBox]
  set index $::partition_output_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] partition_output_buffer_final_$index]
  set outer [odb::dbNet_create $block partition_output_net_final_$index]
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      $load disconnect
      $load connect $outer
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $outer
  lassign [$iterm getAvgXY] found px py
  set edges [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
  switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
    0 {set px [expr {[$box xMin] - $step}]}
    1 {set px [expr {[$box xMax] + $step}]}
    2 {set py [expr {[$box yMin] - $step}]}
    3 {set py [expr {[$box yMax] + $step}]}
  }
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  incr ::partition_output_buffers
}

proc size_miss_drivers {} {
  foreach round {1 2 3} {
    set drivers [miss_drivers]
    if {![llength $drivers]} {
      break
    }
    foreach driver $drivers {
      set cell [get_cells -of_objects [get_pins $driver]]
      set master [get_property $cell ref_name]
      if {$master eq "tre_partition"} {
        buffer_partition_output $driver
        global_connect
        dict set ::buffered_outputs $driver 1
        puts "top final eco: $driver buffered beside the partition pin"
        continue
      }
      set larger [larger_cell $master]
      if {$larger eq ""} {
        puts "top final eco: $driver ($master) has no larger size"
        continue
      }
      replace_cell $cell $larger
      puts "top final eco: $driver $master to $larger"
      incr ::sized
    }
  }
}
set ::sized 0
set ::partition_output_buffers 0
size_miss_drivers

# Setup on the routed top
# The ECO closes setup on its own extraction, where changed nets fall back
# to the placement estimate, and its second routing can take that margin
# back: on round eight's views the paths from det_ready into the output
# FIFO lost 0.3 ns there and missed by 0.12 ns at sign-off. Here each path
# under ECO_FINAL_SETUP_MARGIN at the slow corner has its slowest stage sized
# up, once a round. A sized cell whose paths would fall under
# ECO_FINAL_HOLD_MARGIN of hold at the fast corner goes back to its old
# size and is not picked again, so a later round sizes the path's next
# slowest stage. Output ports are left to sign-off, since det_clk's latency is mixed
# in a session with both corners; the paths from det_ready, timed against
# the slow corner alone, read as sign-off reads them.
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]

proc stage_to_size {path} {
  set best ""
  set best_delay 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![$pin is_top_level_port] && [$pin is_driver]} {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set delay [expr {$arrival - $previous}]
      set sequential [expr {[string match *df* $master] || [string match *_dl* $master]}]
      if {!$sequential && [larger_cell $master] ne "" && $delay > $best_delay
          && ![dict exists $::kept_sizes [get_full_name $cell]]} {
        set best $cell
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  return $best
}

proc worst_hold_through {cell} {
  set worst INF
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    foreach path [find_timing_paths -path_delay min -corner fast -through $pin -group_path_count 20 -endpoint_path_count 1] {
      if {[[get_property $path endpoint] is_top_level_port]} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set setup_margin $::env(ECO_FINAL_SETUP_MARGIN)
set hold_margin $::env(ECO_FINAL_HOLD_MARGIN)
# A larger stage loads its driver more, and a driver with no larger size
# (an o21ai_1 ahead of a mux sized for setup on the clean rebuild's top)
# cannot take it, so such a size goes back.
proc unsizable_misses {} {
  set drivers {}
  foreach driver [miss_drivers] {
    set master [get_property [get_cells -of_objects [get_pins $driver]] ref_name]
    if {$master ne "tre_partition" && [larger_cell $master] eq ""} {
      lappend drivers $driver
    }
  }
  return [lsort $drivers]
}
set unsizable_before [unsizable_misses]
set ::kept_sizes {}
set setup_sized 0
foreach round {1 2 3 4 5 6 7 8} {
  set picks {}
  set misses 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
    if {[[get_property $path endpoint] is_top_level_port]} {
      continue
    }
    incr misses
    set cell [stage_to_size $path]
    if {$cell ne ""} {
      dict set picks [get_full_name $cell] $cell
    }
  }
  puts "top final eco setup round $round: $misses endpoints under $setup_margin ns, [dict size $picks] stages to size"
  if {![dict size $picks]} {
    break
  }
  set changed 0
  dict for {name cell} $picks {
    set master [get_property $cell ref_name]
    set larger [larger_cell $master]
    replace_cell $cell $larger
    set hold [worst_hold_through $cell]
    if {$hold ne "INF" && $hold < $hold_margin} {
      replace_cell $cell $master
      dict set ::kept_sizes $name 1
      incr changed
      puts [format "top final eco: %s kept at %s (hold %.3f ns at %s)" $name $master $hold $larger]
      continue
    }
    set unsizable [unsizable_misses]
    if {$unsizable ne $unsizable_before} {
      replace_cell $cell $master
      dict set ::kept_sizes $name 1
      incr changed
      puts "top final eco: $name kept at $master ($larger would overload [join $unsizable {, }])"
      continue
    }
    puts [format "top final eco: %s %s to %s for setup" $name $master $larger]
    incr setup_sized
    incr changed
  }
  if {!$changed} {
    break
  }
}
set worst_setup INF
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {![[get_property $path endpoint] is_top_level_port] && ($worst_setup eq "INF" || $slack < $worst_setup)} {
    set worst_setup $slack
  }
}
puts [format "top final eco: %d stages sized for setup, worst register setup at the slow corner %.3f ns" $setup_sized $worst_setup]
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]

# Hold on the routed top
# The ECO repairs hold with a margin in its own session, and its second
# routing takes some of it back: on the clean rebuild's top the capture
# inputs cap_data[7] and cap_data[27] missed hold by 72 and 55 ps at the fast
# corner at sign-off, and three more capture inputs kept under 45 ps. With
# ECO_FINAL_HOLD_CELLS set, each register or macro input under
# ECO_FINAL_HOLD_MARGIN of hold at the fast corner gets a delay cell at its
# pin, the smallest of the list that brings it over the margin, or more
# cells of the largest while it stays under; a cell that would take the
# pin's setup at the slow corner under ECO_FINAL_SETUP_MARGIN goes back, and
# the pin is listed. Outputs are left to sign-off, since this session mixes
# det_clk's latency at its corners.
proc pin_slack {pin kind corner} {
  set worst INF
  foreach path [find_timing_paths -path_delay $kind -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc take_out_buffer {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
}
set ::hold_cells 0
set hold_left {}
if {[info exists ::env(ECO_FINAL_HOLD_CELLS)] && $::env(ECO_FINAL_HOLD_CELLS) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
  set hold_pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[$endpoint is_top_level_port]} {
      continue
    }
    dict set hold_pins [get_full_name $endpoint] [get_property $path slack]
  }
  set cells [split $::env(ECO_FINAL_HOLD_CELLS) ,]
  dict for {name start} $hold_pins {
    set pin [get_pins $name]
    set hold $start
    set added {}
    while {$hold < $hold_margin && [llength $added] < 4} {
      set setup_before [pin_slack $pin max slow]
      set placed ""
      foreach cell $cells {
        set db_pin [sta::sta_to_db_pin $pin]
        lassign [$db_pin getAvgXY] found x y
        insert_buffer -buffer_cell $cell -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name hold_final_$::hold_cells -net_name hold_final_net_$::hold_cells
        set inserted [inserted_driver $pin]
        if {$inserted eq "" || ![string match hold_final_$::hold_cells* [$inserted getName]]} {
          error "top final eco: no delay cell hold_final_$::hold_cells for $name"
        }
        set cell_name [$inserted getName]
        set new_hold [pin_slack $pin min fast]
        set new_setup [pin_slack $pin max slow]
        if {$new_setup ne "INF" && $new_setup < $setup_margin} {
          take_out_buffer $cell_name
          puts [format "top final eco hold: %s: %s would leave %.3f ns of setup" $name $cell $new_setup]
          break
        }
        if {$new_hold >= $hold_margin || $cell eq [lindex $cells end]} {
          set placed $cell_name
          incr ::hold_cells
          lappend added $cell
          set hold $new_hold
          break
        }
        take_out_buffer $cell_name
      }
      if {$placed eq ""} {
        break
      }
    }
    puts [format "top final eco hold: %s %.3f to %.3f ns with %s" $name $start $hold \
      [expr {[llength $added] ? [join $added {, }] : "no cell"}]]
    if {$hold < $hold_margin} {
      lappend hold_left $name
    }
  }
  unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
  puts "top final eco hold: $::hold_cells delay cells, [llength $hold_left] pins left under $hold_margin ns"
}

# A stage sized up for setup loads its driver more. On round four's views
# from a clean build, sizing the det_ready path left its drivers over their
# limits, so the drivers of any new miss are sized once more.
size_miss_drivers
if {[llength $margin_pins]} {
  set_max_capacitance 1000 $margin_pins
}
if {[llength [miss_drivers]]} {
  error "top final eco: slew or load misses left after sizing"
}
final_report sized

# Legalize the sized cells alone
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

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr touched
}
puts "top final eco: $::sized drivers sized for slew and load, $setup_sized for setup, $touched cells resized or moved"
global_route -end_incremental

# With ECO_FINAL_KEEP_WIRES set, only the nets whose pins changed or whose
# cells moved or were resized lose their wires, so every other net keeps the
# load that this session read (a full routing again left a buf_8 net at
# 602 fF against 600). Otherwise every signal wire goes, and detailed routing
# starts again from the guides.
set keep_wires [expr {[info exists ::env(ECO_FINAL_KEEP_WIRES)] && $::env(ECO_FINAL_KEEP_WIRES) eq "1"}]
set moved_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set moved_nets [[$iterm getNet] getName] 1
    }
  }
}
set cleared 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # The router does not take back a kept wire of a non-default rule whole
  # (three nets of the clock trunk came out open at sign-off), so the
  # trunk is always routed again.
  set name [$net getName]
  if {$keep_wires && ![dict exists $moved_nets $name] && [dict exists $net_pins_before $name]
      && [dict get $net_pins_before $name] eq [net_pins $net] && [$net getNonDefaultRule] eq "NULL"} {
    incr kept
    continue
  }
  odb::dbWire_destroy $wire
  incr cleared
}
puts "top final eco: $cleared signal wires removed, $kept kept"
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "top final eco: done"
