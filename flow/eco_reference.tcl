# The reference netlist of the ECO's equivalence check: the start's synthesis with the patch's cones
# copied in and its dead gates swept, as the ECO does on the routed block.
# Environment: LEFS, LIBS, NETLIST_IN, PATCH, ADDED, REMOVED, NETLIST_OUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_IN)
link_design dnr_tile
set block [ord::get_db_block]

# The patch step connects new cells to the supplies, which a netlist without a floorplan lacks.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
source $::env(DNR_ROOT)/flow/eco_patch.tcl
write_verilog $::env(NETLIST_OUT)
