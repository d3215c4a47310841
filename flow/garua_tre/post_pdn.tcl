# Partition halos back after the power grid

set block [ord::get_db_block]
set halo [expr {int(round($::env(TOP_PARTITION_HALO) * [$block getDbUnitsPerMicron]))}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tre_partition" && [$inst getHalo] eq "NULL"} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
