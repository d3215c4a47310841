# Partition antennas and global-route layers

source $::env(GARUA_ROOT)/flow/common/fastroute.tcl

# Clock trunk layers
# Clock nets that drive no register (the trunk to the partitions and the
# upper levels of the trees) stay on Metal5 and TopMetal1. With only a wide
# rule the trunk went on Metal2 and Metal3, and the partition ports landed
# 0.17 ns apart.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1

# The partition's abstract carries no antenna values, so the router cannot
# see a long top wire ending on a gate inside it, or a partition output
# charging a top gate. A diode goes beside every partition input pin and
# beside every gate that a partition drives, unless one of the net's diodes
# already stands there, so that the ECO's second routing adds only those
# that its new cells need. ORFS sources this file inside a procedure, so the
# count is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(($::env(TOP_PARTITION_HALO) + 2) * $dbu)}]
set near [expr {int(20 * $dbu)}]
set ::partition_diodes 0
set ::partition_diode_index 0
foreach inst [$block getInsts] {
  if {[regexp {^partition_antenna_(\d+)$} [$inst getName] -> index]} {
    set ::partition_diode_index [expr {max($::partition_diode_index, $index + 1)}]
  }
}
proc place_diode {net x y near} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lassign [$inst getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $near} {
        return
      }
    }
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create $block $master "partition_antenna_$::partition_diode_index"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::partition_diode_index
  incr ::partition_diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "tre_partition"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
        0 {set x [expr {[$box xMin] - $reach}]}
        1 {set x [expr {[$box xMax] + $reach}]}
        2 {set y [expr {[$box yMin] - $reach}]}
        3 {set y [expr {[$box yMax] + $reach}]}
      }
      place_diode $net $x $y $near
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y $near
        }
      }
    }
  }
}
puts "Partition antennas: $::partition_diodes diodes"
global_connect
detailed_placement
check_placement
