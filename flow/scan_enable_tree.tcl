# scan enable buffer tree
# Every scan flop and clock gate reads scan_en. The loads are split by location into groups
# of at most 48, each driven by a buffer at its centre, and the buffers are grouped the same
# way until one level fits under the port. The buffers are kept from the buffer removal that
# precedes the next global placement.
# Halving gives groups of 24 to 48 loads, about 41 here, where a limit of 24 made groups of 21
# and twice the buffers. Every level is BUFx12f: with BUFx4, an upper net reached 321 ps of slew
# at SS against the kit's 320, and with BUFx6f (RVT) at groups of 41, scan enable pins reached
# 349 ps. The flow's extraction reads these nets about a quarter lower than sign-off's.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set fanout 48

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halves the loads across their longer extent until each group fits the fanout.
proc split_by_location {iterms fanout} {
  if {[llength $iterms] <= $fanout} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [centre $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [centre $iterm] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [centre $iterm] $axis] $iterm}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 $half-1] $fanout] \
         [split_by_location [lrange $sorted $half end] $fanout]
}

# The port buffer, if there is one, drives the tree.
set root [[$block findBTerm scan_en] getNet]
while {[llength [$root getITerms]] == 1} {
  set inst [[lindex [$root getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  set root [[$inst findITerm Y] getNet]
}
set loads [$root getITerms]
foreach iterm $loads {
  if {[$iterm isOutputSignal]} {
    set loads [lsearch -all -inline -not -exact $loads $iterm]
  }
}
set level 0
set tree {}
while {[llength $loads] > $fanout} {
  set next {}
  foreach group [split_by_location $loads $fanout] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [centre $iterm] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name "scan_en_buffer_${level}_[llength $tree]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_en_net_${level}_[llength $tree]"]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    lappend tree $buffer
    lappend next [$buffer findITerm A]
  }
  set loads $next
  incr level
}

# A configuration may delay the whole tree at its root (SCAN_ENABLE_DELAY_BUFFERS of
# SCAN_ENABLE_DELAY_CELL in series). scan_en is held at 0 in functional mode, so the flow repairs no
# hold on it, and in scan shift its budget counts from the mean clock arrival: on the four-lane die
# the latest-clocked scan flops missed hold at their SE pins by up to 9 ps at SS.
if {[info exists ::env(SCAN_ENABLE_DELAY_BUFFERS)] && $::env(SCAN_ENABLE_DELAY_BUFFERS) > 0} {
  set delay_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_DELAY_CELL)]
  if {$delay_master eq "NULL"} {
    utl::error FLW 935 "no master $::env(SCAN_ENABLE_DELAY_CELL) for the scan enable delay"
  }
  set location [[[lindex $loads 0] getInst] getLocation]
  set driven $root
  for {set index 0} {$index < $::env(SCAN_ENABLE_DELAY_BUFFERS)} {incr index} {
    set delay [odb::dbInst_create $block $delay_master "scan_en_delay_$index"]
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $driven
    set driven [odb::dbNet_create $block "scan_en_delay_net_$index"]
    [$delay findITerm Y] connect $driven
    lappend tree $delay
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  utl::info FLW 936 "scan_en tree delayed by $::env(SCAN_ENABLE_DELAY_BUFFERS) $::env(SCAN_ENABLE_DELAY_CELL) at its root"
}

foreach buffer $tree {
  $buffer setDoNotTouch 1
}
global_connect
utl::info FLW 931 "scan_en tree: [llength $tree] buffers in $level levels"
