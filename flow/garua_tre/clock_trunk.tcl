# Core clock trunk to the partitions, before the tree builder

# The four partition clock pins hang on a trunk of our own, and the top's
# registers on a second root beside it, so the tree builder sees only the
# register side. Each branch runs from the root along the band's centre line
# and then straight to its partition's pin, with the same number of buffers
# on every branch. The short branches are then slowed by downsizing their
# buffers until all four pins see the same arrival.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set partitions {u_part0 u_part1 u_part2 u_part3}
set trunk_master [$db findMaster sg13g2_buf_16]
set root_master [$db findMaster sg13g2_buf_16]

# Root
set root_cell [$block findInst u_core_test_mux.u_cell]
if {$root_cell == "NULL"} {
  utl::error FLW 911 "no core clock root u_core_test_mux.u_cell"
}
set core_net [[$root_cell findITerm X] getNet]
lassign [$root_cell getLocation] root_x root_y
set die [$block getDieArea]

# Partition pins
set ports {}
foreach name $partitions {
  set inst [$block findInst $name]
  set pin [$inst findITerm core_clk]
  if {$inst == "NULL" || [$pin getNet] ne $core_net} {
    utl::error FLW 912 "$name/core_clk is not on [$core_net getName]"
  }
  lassign [$pin getAvgXY] found x y
  dict set ports $name [list $pin $x $y]
}

# Band centre line, between the base row's top edge and u_part0's bottom edge
set base_top [[[$block findInst u_part1] getBBox] yMax]
set arm_bottom [[[$block findInst u_part0] getBBox] yMin]
set band_y [expr {($base_top + $arm_bottom) / 2}]
set clearance [expr {int(25 * $dbu)}]

# Stage count from the longest branch
set stage_length [expr {int($::env(CLOCK_TRUNK_STAGE) * $dbu)}]
set longest 0
dict for {name entry} $ports {
  lassign $entry pin x y
  set length [expr {abs($x - $root_x) + abs($band_y - $root_y) + abs($y - $band_y)}]
  set longest [expr {max($longest, $length)}]
}
set stages [expr {max(2, int(ceil(double($longest) / $stage_length)))}]

# Split the root
# The registers get their own root buffer, so that the tree builder never
# rebuffers the trunk.
set trunk_root [odb::dbInst_create $block $root_master clock_trunk_root]
set register_root [odb::dbInst_create $block $root_master clock_register_root]
set forward_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] clock_forward_root]
set forward_net [odb::dbNet_create $block core_clk_forward]
$forward_net setSigType CLOCK
set trunk_net [odb::dbNet_create $block core_clk_trunk]
set register_net [odb::dbNet_create $block core_clk_registers]
$trunk_net setSigType CLOCK
$register_net setSigType CLOCK
foreach iterm [$core_net getITerms] {
  if {[$iterm getInst] eq $root_cell || [$iterm isOutputSignal]} {
    continue
  }
  if {[lsearch -exact $partitions [[$iterm getInst] getName]] >= 0} {
    continue
  }
  # The placer's buffer for det_clk moves to a root of its own. On the
  # register net the tree builder would take it for an existing tree and
  # skip the net, and on the root net its wire to the south edge loaded the
  # test mux with 0.13 pF.
  $iterm disconnect
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $forward_net
  } else {
    $iterm connect $register_net
  }
}
[$trunk_root findITerm A] connect $core_net
[$trunk_root findITerm X] connect $trunk_net
[$register_root findITerm A] connect $core_net
[$register_root findITerm X] connect $register_net
[$forward_root findITerm A] connect $core_net
[$forward_root findITerm X] connect $forward_net
$forward_root setLocation $root_x [expr {$root_y - 6 * [[$root_cell getMaster] getHeight]}]
$forward_root setPlacementStatus PLACED
$trunk_root setLocation $root_x [expr {$root_y - 2 * [[$root_cell getMaster] getHeight]}]
$register_root setLocation $root_x [expr {$root_y - 4 * [[$root_cell getMaster] getHeight]}]
$trunk_root setPlacementStatus PLACED
$register_root setPlacementStatus PLACED

# Branches
# Buffers are spaced evenly along each branch's own length. The last one
# stands just outside the partition's halo, in line with the pin.
set branch_buffers [dict create]
dict for {name entry} $ports {
  lassign $entry pin x y
  $pin disconnect
  set start_y [expr {$root_y - 2 * [[$root_cell getMaster] getHeight]}]
  set end_y [expr {$y > $band_y ? $y - $clearance : $y + $clearance}]
  set legs [list [list $root_x $start_y $root_x $band_y] [list $root_x $band_y $x $band_y] [list $x $band_y $x $end_y]]
  set length 0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set previous $trunk_net
  set buffers {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {double($length) * $stage / $stages}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      set leg_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $leg_length || $leg eq [lindex $legs end]} {
        set fraction [expr {$leg_length > 0 ? min(1.0, $along / $leg_length) : 1.0}]
        set bx [expr {int($x0 + ($x1 - $x0) * $fraction)}]
        set by [expr {int($y0 + ($y1 - $y0) * $fraction)}]
        break
      }
      set along [expr {$along - $leg_length}]
    }
    set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_${name}_$stage"]
    set output [odb::dbNet_create $block "core_clk_trunk_${name}_$stage"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$bx - [[$buffer getMaster] getWidth] / 2}] $by
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set previous $output
  }
  $pin connect $previous
  dict set branch_buffers $name $buffers
  puts [format "Clock trunk: %s branch %.0f um, %d buffers" $name [expr {double($length) / $dbu}] $stages]
}
global_connect
detailed_placement

# Wide wires on the upper layers
# The rule alone left the trunk on Metal2 and Metal3. The global router now
# keeps every clock net that drives no register on Metal5 and TopMetal1
# (pre_global_route.tcl), and Metal3 and Metal4 stay widened for the stubs.
create_ndr -name clock_trunk -width {Metal3 0.4 Metal4 0.4 Metal5 0.4 TopMetal1 3.28} \
  -spacing {Metal3 0.46 Metal4 0.46 Metal5 0.46 TopMetal1 1.64}
foreach net [concat [list $trunk_net] [lmap name $partitions {$block findNet "core_clk_trunk_${name}_$stages"}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach name $partitions {
  for {set stage 1} {$stage < $stages} {incr stage} {
    assign_ndr -ndr clock_trunk -net "core_clk_trunk_${name}_$stage"
  }
}

# Balance the branches
# Arrival at each pin at the slow corner with placement parasitics. A buffer
# of the earliest branch, from the pin backwards, takes one drive step less
# as long as its pin stays no later than the latest. Until the pins lie
# within the tolerance.
# The platform estimates clock wires at 2.5 ohm/um, while the trunk is
# routed on wide Metal5, so Metal5 values stand for clock wires from here to
# the end of the clock-tree step.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal5
proc trunk_arrival {name} {
  return [get_property [get_pins $name/core_clk] arrival_max_rise]
}
estimate_parasitics -placement
foreach name $partitions {
  puts [format "Clock trunk: %s/core_clk first at %.3f ns" $name [trunk_arrival $name]]
}
set tolerance $::env(CLOCK_TRUNK_TOLERANCE)
set weaker {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set settled {}
for {set round 0} {$round < 60} {incr round} {
  set arrivals [lmap name $partitions {trunk_arrival $name}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set candidates {}
  foreach name $partitions arrival $arrivals {
    if {$arrival < $latest - $tolerance && [lsearch -exact $settled $name] < 0} {
      lappend candidates [list $name $arrival]
    }
  }
  if {![llength $candidates]} {
    break
  }
  lassign [lindex [lsort -real -index 1 $candidates] 0] name earliest
  set accepted 0
  foreach buffer [lreverse [dict get $branch_buffers $name]] {
    set master [[$buffer getMaster] getName]
    set step [lsearch -exact $weaker $master]
    if {$step < 0 || $step == [llength $weaker] - 1} {
      continue
    }
    replace_cell [$buffer getName] [lindex $weaker [expr {$step + 1}]]
    estimate_parasitics -placement
    if {[trunk_arrival $name] <= $latest} {
      set accepted 1
      break
    }
    replace_cell [$buffer getName] $master
    estimate_parasitics -placement
  }
  if {!$accepted} {
    lappend settled $name
  }
}
set arrivals [lmap name $partitions {trunk_arrival $name}]
set latest [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
foreach name $partitions arrival $arrivals {
  puts [format "Clock trunk: %s/core_clk at %.3f ns" $name $arrival]
}
puts [format "Clock trunk: spread %.3f ns after %d rounds" [expr {$latest - $earliest}] $round]
detailed_placement
foreach name $partitions {
  foreach buffer [dict get $branch_buffers $name] {
    $buffer setPlacementStatus FIRM
  }
}
$trunk_root setPlacementStatus FIRM
$register_root setPlacementStatus FIRM
$forward_root setPlacementStatus FIRM

# Nets for the tree builder
# Only these nets get trees: the register root, the capture and ring roots
# and every clock gate's output behind them. The trunk is left as built.
proc trunk_root_net {name} {
  return [[[[ord::get_db_block] findInst $name] findITerm X] getNet]
}
set tree_nets [list $register_net [trunk_root_net u_capture_test_mux.u_cell] [trunk_root_net u_ring_test_mux.u_cell]]
set gated {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
      lappend gated [[$gate findITerm GCLK] getNet]
    }
  }
}
set tree_names [lmap net [concat $tree_nets $gated] {$net getName}]
puts "Clock trunk: trees on [join $tree_names {, }]"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets $tree_names]
