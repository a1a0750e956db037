# ECO on the routed block: stronger masters for the SRAM lead delay buffers
# flow/sram_clocks.tcl delays early channel registers with small buffers, which drive up to 32
# clock pins each. Their clock slew broke the specification's clock slew limit (60 ps at TT) at
# sign-off in run 013 (87.9 ps at 192 pins). A stronger master is swapped in here, on the routed
# database, so that the placement, tree and global route that the flow judged stay as they were.
# The caller opens an incremental global route around this script, legalizes and routes again.
# Environment: LEAD_BUFFER_ECO_CELL, the master to take.

set db [ord::get_db]
set block [ord::get_db_block]
set eco_master [$db findMaster $::env(LEAD_BUFFER_ECO_CELL)]
if {$eco_master eq "NULL"} {
  utl::error FLW 948 "no master $::env(LEAD_BUFFER_ECO_CELL) for the lead delay buffers"
}
set swapped 0
set loads 0
foreach inst [$block getInsts] {
  if {![string match sram_lead_delay* [$inst getName]]} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    utl::error FLW 949 "lead delay buffer [$inst getName] has no driven net"
  }
  if {[[$inst getMaster] getName] ne [$eco_master getName]} {
    $inst swapMaster $eco_master
    incr swapped
  }
  incr loads [expr {[llength [[$out getNet] getITerms]] - 1}]
}
utl::info FLW 951 "$swapped lead delay buffers took [$eco_master getName], driving $loads clock pins"
