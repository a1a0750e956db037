# Routed repair after the ECO's route, over every end under the released flow's margins
# Environment: ECO_REPORTS
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_route.odb eco_0_start.sdc
set block [ord::get_db_block]

# The router also moves wires and clock trunks that the ECO never touched, so no end is taken as
# unchanged. Start cells stay where they are: hold buffers take free sites.
set start_status [dict create]
set start_file [open $::env(ECO_REPORTS)/start_cells.txt]
foreach name [split [string trim [read $start_file]] "\n"] {
  dict set start_status $name 1
}
close $start_file
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}

set_propagated_clock [all_clocks]
source $::env(DNR_ROOT)/tools/eco_routed_repair.tcl

# Input ports meet buffers only, as in the released flow. Where a copied cone still reads a port
# straight from its pin, a buffer goes in front of the cone's gates, and the block is routed again.
set port_loads {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set pins {}
  set buffer_cell ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set buffer_cell $master
    } elseif {[string match eco_* [$inst getName]]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $pins] > 0} {
    if {$buffer_cell eq ""} {
      error "port [$term getName] has no buffer of its own to copy"
    }
    lappend port_loads [$net getName] $buffer_cell $pins
  }
}

if {[llength $port_loads] > 0} {
  global_route -start_incremental
  foreach {net_name buffer_cell pins} $port_loads {
    puts "port $net_name: a $buffer_cell before [llength $pins] ECO load(s)"
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name eco_port_buffer \
      -net_name eco_port_net
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_ports.rpt -verbose 1
}

foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
orfs_write_db $::env(RESULTS_DIR)/eco_4_repair.odb
