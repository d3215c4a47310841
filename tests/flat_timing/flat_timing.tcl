# Paths across the partition boundary at one corner in one mode, timed flat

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

set partitions {u_part0 u_part1 u_part2 u_part3}

# Libraries
foreach library [need FLAT_LIBERTY] {
  read_liberty [need_file $library]
}

# Netlists and parasitics
# Each level's own SPEF for this corner, the partition's read once for each
# instance by path. The SPEF's divider is set as sign-off sets it.
read_verilog [need_file [need FLAT_PARTITION_NETLIST]]
read_verilog [need_file [need FLAT_TOP_NETLIST]]
link_design garua_tre
set top_spef [need_file [need FLAT_TOP_SPEF]]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $top_spef] 1]
read_spef $top_spef
set partition_spef [need_file [need FLAT_PARTITION_SPEF]]
foreach part $partitions {
  read_spef -path $part $partition_spef
}
sta::set_path_divider /

# Constraints as sign-off reads them on a layout
# With the tree built, the SDC's port budgets count from the mean clock
# arrival at the registers. Without this flag they count from an ideal clock.
set ::clock_tree_built 1
read_sdc [need_file [need FLAT_SDC]]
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

# Partition pins by interface
# Clock pins carry no data path and are left out.
proc port_group {name} {
  set port [lindex [split $name /] end]
  switch -glob $port {
    nbr_* {return neighbor}
    vel_* - perr_* {return velocity}
    rt_* {return result}
    seq_* {return sequencer}
    smp_* {return sample}
    reg_* {return register}
    *_rst_n {return reset}
    scan_* {return scan}
    default {return other}
  }
}
set groups [dict create]
foreach part $partitions {
  foreach pin [get_pins $part/*] {
    set name [get_full_name $pin]
    if {[string match *_clk $name]} {
      continue
    }
    dict lappend groups [port_group $name] $pin
  }
}

# Worst setup and hold path of each group, both ways across the boundary
# Each pin is traced alone, and the group keeps its worst path.
foreach group [lsort [dict keys $groups]] {
  foreach delay {max min} {
    set worst ""
    set failing [dict create]
    foreach pin [dict get $groups $group] {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      # A path object lasts only until the next search, so take its names now.
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] $pin \
          [get_full_name [get_property $path endpoint]]]
      }
      if {$slack < 0.0} {
        foreach late [find_timing_paths -through $pin -path_delay $delay -slack_max 0.0 \
            -group_path_count 100000 -endpoint_path_count 1] {
          dict set failing [get_full_name [get_property $late endpoint]] 1
        }
      }
    }
    if {$worst eq ""} {
      puts "GROUP $group $delay none"
      continue
    }
    lassign $worst slack start pin end
    puts [format "GROUP %s %s %.4f %d %s %s %s" $group $delay $slack [dict size $failing] $start [get_full_name $pin] $end]
    report_checks -through $pin -path_delay $delay -format full_clock_expanded -digits 3
  }
}
puts "DONE"
