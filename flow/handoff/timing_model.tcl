# Liberty timing model of one signed-off level in one mode at one corner

# One corner a session: with several loaded, the fast view would get the slow
# clock-to-output.
foreach name {HANDOFF_LIBERTY HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_SDC_COPY HANDOFF_NAME HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff error: $name is not set"
    exit 1
  }
}

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# The mode's constraints without the clock ports' driving cell, which
# write_timing_model would otherwise count into every arc
set ::clock_tree_built 1
set sdc [open $::env(HANDOFF_SDC)]
set constraints [read $sdc]
close $sdc
set clock_ports {}
foreach {all ports} [regexp -all -inline -line {^\s*create_clock\s.*\[get_ports\s+\{?([^\]\}]*)\}?\]} $constraints] {
  lappend clock_ports {*}$ports
}
set kept {}
foreach line [split $constraints "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[regexp {\[all_inputs\]} $line]} {
      set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
    } elseif {[regexp {\[get_ports\s+\{?([^\]\}]*)\}?\]} $line -> ports]} {
      set clocks [lmap port $ports { expr {$port in $clock_ports ? $port : [continue]} }]
      if {[llength $clocks] == [llength $ports]} {
        continue
      } elseif {[llength $clocks]} {
        puts "handoff error: driving cell on clock and data ports in one line: $line"
        exit 1
      }
    }
  }
  lappend kept $line
}
set copy $::env(HANDOFF_SDC_COPY)
set sdc [open $copy w]
puts $sdc [join $kept "\n"]
close $sdc
read_sdc $copy

puts "handoff: clock ports without a driving cell: [lsort $clock_ports]"

set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_NAME) $::env(HANDOFF_OUT)
puts "handoff view: $::env(HANDOFF_OUT)"
