# south-east keep-out for the process and voltage monitor
# Cells are barred by a placement blockage and wires on M1 to M5 by obstructions. Rows are cut
# back to its west edge as well, so that no tap, filler or supply rail lands inside.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set size [expr {25 * $dbu}]
set left [expr {[$die xMax] - $size}]
set bottom [$die yMin]
set right [$die xMax]
set top [expr {$bottom + $size}]

odb::dbBlockage_create $block $left $bottom $right $top
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMax] <= $left} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  set sites [expr {($left - [lindex $origin 0]) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}
