# Useful skew and clock wire splits for the ECO rounds on tre_partition
#
# Sourced by eco.tcl when ECO_LAUNCH_LEAD or ECO_CAPTURE_LAG_BELOW is set,
# after the SRAM clock lead and before the repair. Each step runs only with
# its own setting, and each finds its registers from the paths of the
# database it reads.
#
# Launch lead. The registers that launch ECO_LAUNCH_PATHS or more of the
# failing setup paths, and that keep ECO_LAUNCH_LEAD plus ECO_LAUNCH_MARGIN
# of setup slack at their own D pins, are clocked earlier. Each group of at most 8 of their flops gets a clock buffer of its
# own, placed at the group's centroid and driven from the net up its tree
# whose arrival is ECO_LAUNCH_LEAD ahead of the flops less one buffer. The
# fanout limit of 8 holds on every net touched. Earlier launch worsens hold
# only on paths from these flops, which the hold repair after this step
# covers (scan shift included).
#
# Clock wire split. A clock pin further than ECO_CLOCK_SPLIT_UM from its
# driver gets a buffer halfway along, so that neither half of the wire sees
# the slew of the whole.
#
# Capture lag. Each flop whose D pin has less than
# ECO_CAPTURE_LAG_BELOW of setup slack, and whose own paths have at least
# ECO_CAPTURE_OUT_SLACK, moves behind one ECO_CAPTURE_LAG_CELL buffer hung on
# its clock net (one buffer for the flops of a net). Its hold is repaired
# after this step with the rest.

set eco_clock_buffer sg13g2_buf_16
# Each round names its buffers after its own variant, since a name that an
# earlier round used cannot be created again.
set eco_round $::env(FLOW_VARIANT)
set eco_clock_buffer_delay 0.14

proc eco_clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival in {"" INF -INF}} { error "partition eco: no clock arrival at [get_full_name $pin]" }
  return $arrival
}

# Nets from a clock pin's net up through single-input buffers, with the
# arrival at each net's driver and each net's load count
proc eco_clock_chain {pin} {
  set chain {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { break }
    set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
    lappend chain [list $net [eco_clock_arrival $driver] $loads]
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { break }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
    set net [get_nets [[$input getNet] getName]]
  }
  return $chain
}

proc eco_clock_new_buffer {name from_net location {cell ""}} {
  set block [ord::get_db_block]
  if {$cell eq ""} { set cell $::eco_clock_buffer }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "partition eco: no master $cell" }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect [sta::sta_to_db_net $from_net]
  [$inst findITerm X] connect $net
  foreach {x y} $location {}
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
    if {[$mterm getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
  }
  return [list $inst $net]
}

proc eco_pin_location {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc eco_setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return ""
}

# Launch lead
set launch_groups [dict create]
set launch_lead [eco_setting ECO_LAUNCH_LEAD]
if {$launch_lead ne ""} {
  # Paths first, then arrivals: a later arrival query leaves these path
  # objects stale.
  set starts [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    dict incr starts [get_full_name $start]
  }
  set pins {}
  dict for {name count} $starts {
    if {$count < $::env(ECO_LAUNCH_PATHS)} { continue }
    # The start is the register's clock or output pin, depending on the arc.
    set cell [get_cells -quiet -of_objects [get_pins $name]]
    if {![llength $cell]} { continue }
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
    set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name==D"]
    if {![llength $pin] || ![llength $data]} { continue }
    set own [get_property $data slack_max]
    if {$own eq "" || $own < $launch_lead + $::env(ECO_LAUNCH_MARGIN)} {
      puts "partition eco launch: $name launches $count failing paths, own slack $own ns, left"
      continue
    }
    puts "partition eco launch: $name launches $count failing paths, own slack [format %.3f $own] ns"
    lappend pins $pin
  }
  foreach pin $pins {
    set arrival [eco_clock_arrival $pin]
    set target [expr {$arrival - $launch_lead - $eco_clock_buffer_delay}]
    set best ""
    set best_error 1e9
    foreach entry [eco_clock_chain $pin] {
      lassign $entry net net_arrival loads
      if {abs($net_arrival - $target) < $best_error} {
        set best_error [expr {abs($net_arrival - $target)}]
        set best $net
      }
    }
    if {$best eq ""} { error "partition eco launch: no clock chain above [get_full_name $pin]" }
    dict lappend launch_groups $best $pin
    puts "partition eco launch: [get_full_name $pin] at [format %.3f $arrival] ns, from [get_full_name $best]"
  }
}
set launch_buffers 0
set moved_launch {}
dict for {from_net pins} $launch_groups {
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set group [lrange $pins $first [expr {$first + 7}]]
    set loads [llength [get_pins -of_objects $from_net -filter "direction==input"]]
    if {$loads + 1 > 8} {
      error "partition eco launch: [get_full_name $from_net] has $loads loads, no room for a buffer"
    }
    set xs {}
    set ys {}
    foreach pin $group {
      lassign [eco_pin_location $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lassign [eco_clock_new_buffer eco_launch_clkbuf_${eco_round}_$launch_buffers $from_net $location] inst net
    foreach pin $group {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
      lappend moved_launch $pin
    }
    lappend clock_nets $net [sta::sta_to_db_net $from_net]
    puts "partition eco launch: eco_launch_clkbuf_${eco_round}_$launch_buffers from [get_full_name $from_net] at [format {%.1f %.1f} {*}$location] um drives [llength $group] flops"
    incr launch_buffers
  }
}

# Clock wire split
set split_buffers 0
set split_um [eco_setting ECO_CLOCK_SPLIT_UM]
foreach pin [expr {$split_um eq "" ? {} : [all_registers -clock_pins -edge_triggered]}] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { continue }
  lassign [eco_pin_location $pin] px py
  lassign [eco_pin_location $driver] dx dy
  set distance [expr {abs($px - $dx) + abs($py - $dy)}]
  if {$distance <= $split_um} { continue }
  set location [list [expr {($px + $dx) / 2.0}] [expr {($py + $dy) / 2.0}]]
  set name [get_full_name $pin]
  lassign [eco_clock_new_buffer eco_split_clkbuf_${eco_round}_$split_buffers $net $location] inst new_net
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $new_net
  lappend clock_nets $new_net [sta::sta_to_db_net $net]
  puts "partition eco split: $name [format %.0f $distance] um from [get_full_name $driver], eco_split_clkbuf_${eco_round}_$split_buffers at [format {%.1f %.1f} {*}$location] um"
  incr split_buffers
}

foreach pin $moved_launch {
  puts "partition eco launch: [get_full_name $pin] now [format %.3f [eco_clock_arrival $pin]] ns"
}
# Capture lag
set lag_buffers 0
set lag_below [eco_setting ECO_CAPTURE_LAG_BELOW]
if {$lag_below ne ""} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $lag_below] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  set lag_groups [dict create]
  foreach end $ends {
    lassign $end pin slack
    if {[get_property $pin lib_pin_name] ne "D"} {
      puts "partition eco lag: [get_full_name $pin] ([format %.3f $slack] ns) is no D pin, left"
      continue
    }
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name==CLK"]
    set out [find_timing_paths -path_delay max -from $clock_pin]
    set out_slack [expr {[llength $out] ? [get_property [lindex $out 0] slack] : 1e9}]
    if {$out_slack < $::env(ECO_CAPTURE_OUT_SLACK)} {
      puts "partition eco lag: [get_full_name $pin] ([format %.3f $slack] ns) has [format %.3f $out_slack] ns on its own paths, left"
      continue
    }
    dict lappend lag_groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    puts "partition eco lag: [get_full_name $pin] [format %.3f $slack] ns, own paths [format %.3f $out_slack] ns"
  }
  dict for {net_name pins} $lag_groups {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [eco_pin_location $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set from_net [get_nets -of_objects [lindex $pins 0]]
    set before_arrival [eco_clock_arrival [lindex $pins 0]]
    lassign [eco_clock_new_buffer eco_lag_clkbuf_${eco_round}_$lag_buffers $from_net $location $::env(ECO_CAPTURE_LAG_CELL)] inst net
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
    }
    lappend clock_nets $net [sta::sta_to_db_net $from_net]
    puts "partition eco lag: eco_lag_clkbuf_${eco_round}_$lag_buffers on $net_name drives [llength $pins] flops, [format %.3f $before_arrival] to [format %.3f [eco_clock_arrival [lindex $pins 0]]] ns"
    incr lag_buffers
  }
}

puts "partition eco clock: $launch_buffers launch buffers, $split_buffers split buffers, $lag_buffers lag buffers"

