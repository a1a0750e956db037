# takes off the units' placement guides of flow/unit_guides.tcl after global placement; the SRAM
# channel regions stay
set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  if {![string match guide_* [$group getName]]} {
    continue
  }
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr removed
}
utl::info FLW 944 "$removed unit placement guides removed"
