# SDF of both levels at one corner, from the sign-off netlists and parasitics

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

foreach library [need SDF_LIBERTY] {
  read_liberty [need_file $library]
}

# Netlists, linked flat through the partition's own netlist
read_verilog [need_file [need SDF_PARTITION_NETLIST]]
read_verilog [need_file [need SDF_TOP_NETLIST]]
link_design garua_tre

# Parasitics, the partition's read once for each instance
set top_spef [need_file [need SDF_TOP_SPEF]]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $top_spef] 1]
read_spef $top_spef
set partition_spef [need_file [need SDF_PARTITION_SPEF]]
foreach part {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $part $partition_spef
}
sta::set_path_divider /

# Loaded nets without parasitics, listed for the cone check
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listing [open [need SDF_UNANNOTATED] w]
puts $listing $annotation
close $listing
foreach line [split $annotation "\n"] {
  if {[string match "Found*" $line]} {
    puts $line
  }
}

write_sdf -divider / -digits 4 -no_timestamp [need SDF_OUT]
puts "sdf written: [need SDF_OUT]"
