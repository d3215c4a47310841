# Scan stitching, then plain names for its port buffers

source $::env(GARUA_ROOT)/flow/common/scan_stitch.tcl

# The stitcher names a port's buffer and net after the port bit, with the
# bracket in the middle (scan_in[40]_buffered). The sign-off extraction then
# left those nets without parasitics, so the brackets become underscores.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^(scan_\w+)\[(\d+)\](_port_buffer)$} $name -> port bit suffix]} {
    $inst rename "${port}_${bit}${suffix}"
  }
}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[regexp {^(scan_\w+)\[(\d+)\](_\w+)$} $name -> port bit suffix]} {
    $net rename "${port}_${bit}${suffix}"
  }
}

# Port buffers of the partitions' chains
# The stitcher buffers only the top's own chains. Chains 0 to 31 join a port
# straight to a partition pin, up to 4.4 mm away, so each port gets a buffer
# beside it and the wire behind it is repaired like any other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master "scan_${direction}_${bit}_port_buffer"]
  if {$direction eq "in"} {
    set inner [odb::dbNet_create $block "scan_in_${bit}_buffered"]
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    set outer [odb::dbNet_create $block "scan_out_${bit}_port"]
    $bterm disconnect
    $bterm connect $outer
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outer
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 10 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
puts "Scan port buffers: $port_buffers on the partitions' chains"
