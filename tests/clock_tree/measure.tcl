# Clock arrivals and clock-pin slews at one corner in one mode, flat across both levels

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 1
  }
  return $::env($name)
}
proc need_file {path} {
  if {![file readable $path]} {
    puts "ERROR cannot read $path"
    exit 1
  }
  return $path
}
proc group_of {name} {
  set scope [lindex [split $name /] 0]
  if {[string match u_part* $scope] && [string first / $name] > 0} {
    return $scope
  }
  return top
}

set mode [need CLOCK_MODE]

# Libraries
foreach library [need CLOCK_LIBERTY] {
  read_liberty [need_file $library]
}

# Netlists and parasitics
# Each level's own SPEF for this corner, the partition's read once for each
# instance by path. The SPEF's divider is set as sign-off sets it.
read_verilog [need_file [need CLOCK_PARTITION_NETLIST]]
read_verilog [need_file [need CLOCK_TOP_NETLIST]]
link_design garua_tre
set top_spef [need_file [need CLOCK_TOP_SPEF]]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $top_spef] 1]
read_spef $top_spef
set partition_spef [need_file [need CLOCK_PARTITION_SPEF]]
foreach part {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $part $partition_spef
}
sta::set_path_divider /

# Constraints as sign-off reads them on a layout
# With the tree built, the SDC's port budgets count from the mean clock
# arrival at the registers. Without this flag they count from an ideal clock.
set ::clock_tree_built 1
read_sdc [need_file [need CLOCK_SDC]]
set_propagated_clock [all_clocks]

# Loaded nets without parasitics
# Drivers with no load (dummy clock loads, unused SRAM outputs) are expected.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # The report escapes brackets in instance names but not in bus pins.
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    puts "ERROR unannotated driver $name not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    puts "UNANNOTATED $name"
  }
}

# A full timing update first. In scan_shift sta crashed on the first
# arrival query of a pin without it.
report_checks -path_delay max -group_path_count 1 -format end

# Core clock sinks
# In a functional mode they are the register and SRAM clock pins that the
# mode's core clock reaches. The rate switch's enable flops run on the pad
# clocks ahead of the tree and are no sinks of it. Scan shift reuses the
# functional mode's list, since scan_clk reaches every domain there.
set core_clock [dict get {full_speed clk_fast speed_matched clk_slow scan_shift scan_clk} $mode]
if {$mode eq "scan_shift"} {
  set stream [open [need_file [need CLOCK_SINKS]]]
  set sinks {}
  foreach name [split [string trim [read $stream]] "\n"] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      puts "ERROR no pin $name"
      exit 1
    }
    lappend sinks $pin
  }
  close $stream
} else {
  # all_registers gives every clock pin of an SRAM that the clock reaches at
  # one port, so each pin is held to its own clocks. Port A of a sample
  # buffer runs on cap_clk.
  set sinks {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $core_clock]] {
    if {[string match u_clock_switch.* [get_full_name $pin]]} {
      continue
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_property $clock name}] $core_clock] >= 0} {
      lappend sinks $pin
    }
  }
  foreach pin [get_pins -hierarchical *_CLK] {
    set name [get_full_name $pin]
    if {[string match *BIST* $name] || ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_property $clock name}] $core_clock] >= 0} {
      lappend sinks $pin
    }
  }
  if {$mode eq "full_speed"} {
    set stream [open [need CLOCK_SINKS] w]
    puts $stream [join [lmap pin $sinks {get_full_name $pin}] "\n"]
    close $stream
  }
}

# Partition ports, at the top driver of each core_clk net
# The driver's output is a few ps ahead of the partition pin, so the
# insertion below includes the last piece of top wire.
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set drivers [get_pins -of_objects [get_nets -of_objects [get_pins $part/core_clk]] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "ERROR $part/core_clk has [llength $drivers] drivers"
    exit 1
  }
  puts [format "PORT %s %s %.4f" $part [get_full_name [lindex $drivers 0]] [get_property [lindex $drivers 0] arrival_max_rise]]
}

set seen [dict create]
foreach pin $sinks {
  if {[dict exists $seen [get_full_name $pin]]} {
    continue
  }
  dict set seen [get_full_name $pin] 1
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late > 1e9} {
    puts "ERROR no clock arrival at [get_full_name $pin]"
    exit 1
  }
  puts [format "SINK %s %.4f" [get_full_name $pin] $late]
}
puts "SINKS [dict size $seen]"

# Clock-pin slews
# Every pin that a clock of this mode reaches from its source port, from the
# port through buffers, gates and muxes to the register and SRAM clock pins,
# worst per clock and group.
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    continue
  }
  set worst [dict create]
  set count [dict create]
  foreach pin [get_fanout -from $sources -flat] {
    if {[lsearch -exact [lmap reached [get_property $pin clocks] {get_property $reached name}] $name] < 0} {
      continue
    }
    set group [group_of [get_full_name $pin]]
    set slew [get_property $pin slew_max]
    dict incr count $group
    if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 1]} {
      dict set worst $group [list [get_full_name $pin] $slew]
    }
  }
  dict for {group value} $worst {
    puts [format "SLEW %s %s %d %s %.4f" $name $group [dict get $count $group] {*}$value]
  }
}
puts "DONE"
