# Metal-only change on the four-lane ECO layout: revision bit 0 moves from its TIELO to the TIEHI
# beside it, so that BUILD reads revision 1. No cell is added, removed or moved, and only the
# bit's net is routed again.
# Environment: ECO_REPORTS
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]

set used_tie [$block findInst {u_ring_node.u_revision.g_bit[0].g_tie.u_tie}]
set spare_tie [$block findInst spare_revision_0]
if {$used_tie eq "NULL" || $spare_tie eq "NULL"} {
  utl::error FLW 1201 "revision bit 0 has no tie pair (u_ring_node.u_revision.g_bit\[0\].g_tie.u_tie, spare_revision_0)"
}
if {[[$used_tie getMaster] getName] ne "TIELOx1_ASAP7_75t_R" || [[$spare_tie getMaster] getName] ne "TIEHIx1_ASAP7_75t_R"} {
  utl::error FLW 1202 "revision bit 0 is not at 0 with a TIEHI beside it"
}
set low_pin [$used_tie findITerm L]
set high_pin [$spare_tie findITerm H]
set net [$low_pin getNet]
if {$net eq "NULL" || [$high_pin getNet] ne "NULL"} {
  utl::error FLW 1203 "revision bit 0: the used tie drives no net, or the spare tie is not open"
}
puts "revision bit 0: net [$net getName] moves from [$used_tie getName] to [$spare_tie getName]"

# The ties and the net are dont_touch, which also bars odb from rewiring them, so the mark is
# lifted for the change alone.
global_route -start_incremental
foreach object [list $used_tie $spare_tie $net] {
  $object setDoNotTouch 0
}
$low_pin disconnect
$high_pin connect $net
foreach object [list $used_tie $spare_tie $net] {
  $object setDoNotTouch 1
}
odb::dbWire_destroy [$net getWire]
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/metal_route_drc.rpt -verbose 1

set rerouted_file [open $::env(ECO_REPORTS)/rerouted_nets.txt w]
puts $rerouted_file [$net getName]
close $rerouted_file
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
