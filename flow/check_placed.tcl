# CI checks on a placed database: constraints, macros and supplies
# Environment: DB, SDC, LIBS, and GRID_ONLY=1 before legal placement, when cells do not sit
# on the rails yet.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set faults {}

# constraints that match nothing
with_output_to_variable messages {
  read_sdc $::env(SDC)
}
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend faults "constraint: $line"
  }
}

# Endpoints that check_setup lists but that a path delay times are constrained all the same.
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq "" || [get_property $object slack_max] > 1e29} {
    lappend unconstrained $name
  }
}
foreach name [lrange [lsort $unconstrained] 0 9] {
  lappend faults "endpoint without a timed path: $name"
}
puts "[llength $unconstrained] endpoints without a timed path under $::env(SDC)"

# macros: placed for good, inside the core, on the grid, apart from each other
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend faults "no macros"
}

# supplies: every supply pin on a supply net, and each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open_pins
        if {$open_pins <= 10} {
          lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
set grid_args {}
if {[info exists ::env(GRID_ONLY)] && $::env(GRID_ONLY)} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    lappend faults "supply net $net: $message"
  }
}

foreach fault $faults {
  puts "CHECK FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "CHECK PASS macros, supplies and constraints of $::env(DB)"
