# Power grid of garua_tre

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partition halos
# pdngen keeps the core grid's vias a TopMetal1 spacing away from an instance
# halo, so the first Metal1 rail above each base partition's halo got no via
# and was fed only from the ends of its 5.3 mm run (VSS at 0.33 V in the
# flow's IR report). The halos are lifted for pdngen and put back by
# post_pdn.tcl. The placement blockages around the partitions stay.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tre_partition" && [$inst getHalo] ne "NULL"} {
    odb::dbBox_destroy [$inst getHalo]
  }
}

# Core grid
# TopMetal2 carries the supply pins. The cell rails on Metal1 reach it
# through narrow TopMetal1 straps, which leave most of TopMetal1 to signals.
# The 10 um TopMetal2 straps alternate VDD and VSS 40 um apart, well over the
# 5 um that lines wider than 5 um must keep along a parallel run.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 40.0 -pitch 100.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, joined where TopMetal2 crosses them.
define_pdn_grid -name partitions -macro -cells tre_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Velocity buffers
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# meet the TopMetal1 straps above.
define_pdn_grid -name velocity -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -halo 2 -grid_over_boundary
add_pdn_stripe -grid velocity -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid velocity -layers {Metal4 Metal5}
add_pdn_connect -grid velocity -layers {Metal5 TopMetal1}
