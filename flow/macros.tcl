# SRAM row along the north edge
# West to east: moments, color A, normal-depth, color B. Each buffer's even bank is mirrored
# (MY) and its odd bank is not (R0), so that the pins of both, all on the macro's west edge,
# face one channel between them. The banks of neighbouring buffers meet back to back. Rows
# keep the halo of MACRO_ROWS_HALO_X/Y from the macros.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# About 1,050 nets leave each channel at its mouth (both banks' read data, and the write data
# and address that the channel registers take from the logic below). At 12 um the mouths
# overflowed in global routing, so the channels are 30 um wide.

set buffers {mom col_a nd col_b}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {$master_name eq "fakeram_256x128"} {
    set buffer mom
  } elseif {[regexp {col_?a} $name]} {
    set buffer col_a
  } elseif {[regexp {col_?b} $name]} {
    set buffer col_b
  } elseif {[regexp {nd|norm} $name]} {
    set buffer nd
  } else {
    utl::error FLW 911 "cannot tell which buffer $name ($master_name) belongs to"
  }
  if {[regexp {even} $name]} {
    set bank even
  } elseif {[regexp {odd} $name]} {
    set bank odd
  } else {
    utl::error FLW 912 "cannot tell the bank of $name"
  }
  if {[dict exists $banks $buffer $bank]} {
    utl::error FLW 913 "two macros for $buffer $bank: $name and [[dict get $banks $buffer $bank] getName]"
  }
  dict set banks $buffer $bank $inst
}

# Pin edges and the row's lower edge sit on the global router's gcell grid. Where a macro edge
# cut a gcell, that gcell kept few tracks for the pins behind it and global routing overflowed
# there. The placer rounds a position up to the pin grid, so each aim is a little low.
set gcell [expr {$::env(ROUTING_GCELL_UM)}]
set channel [expr {53 * $gcell}]
proc on_gcell {value gcell} {
  expr {ceil($value / $gcell - 1e-6) * $gcell}
}
set x $core_left
set channels {}
foreach buffer $buffers {
  foreach bank {even odd} orientation {MY R0} {
    if {![dict exists $banks $buffer $bank]} {
      utl::error FLW 914 "no macro for the $bank bank of $buffer"
    }
    set inst [dict get $banks $buffer $bank]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set bottom [expr {floor(($core_top - $height) / $gcell) * $gcell - 0.001}]
    if {$bank eq "even"} {
      set left [expr {[on_gcell [expr {$x + $width + 0.05}] $gcell] - 0.05 - $width}]
    } else {
      set left [expr {$x + 0.002}]
    }
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {[[$inst getBBox] xMax] / double($dbu)}]
    if {$bank eq "even"} {
      set channel_left [[$inst getBBox] xMax]
      set x [expr {[on_gcell $x $gcell] + $channel}]
    }
  }

  dict set channels $buffer [list [expr {$channel_left / double($dbu)}] \
    [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
}
utl::info FLW 915 [format "SRAM row ends %.2f um from the west core edge" [expr {$x - $core_left}]]

# channel regions
# The flops that drive a buffer's address and write-data pins are held in its channel, next
# to the pins, by an inclusive region. Other cells, hold buffers among them, may share it.
proc driving_flop {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

foreach buffer $buffers {
  set flops {}
  foreach bank {even odd} {
    foreach iterm [[dict get $banks $buffer $bank] getITerms] {
      if {[regexp {^(addr_in|wd_in)} [[$iterm getMTerm] getName]]} {
        set flop [driving_flop [$iterm getNet]]
        if {$flop ne "NULL"} {
          dict set flops $flop 1
        }
      }
    }
  }
  lassign [dict get $channels $buffer] left right bottom
  set halo $::env(MACRO_ROWS_HALO_X)
  set region [odb::dbRegion_create $block channel_$buffer]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($left + $halo) * $dbu)}] [expr {round(($bottom + $halo) * $dbu)}] \
    [expr {round(($right - $halo) * $dbu)}] [expr {round($core_top * $dbu)}]
  set group [odb::dbGroup_create $region channel_$buffer]
  foreach flop [dict keys $flops] {
    $group addInst $flop
  }
  utl::info FLW 916 "[dict size $flops] address and write-data flops of $buffer held in its channel"

  # The global placer keeps logic out of the area below the mouth, where the channel's nets
  # fan out, 20 um to each side and 30 um down. Without it the mouths overflowed in global
  # routing, and at 10 and 20 um the area below them still did.
  set mouth [odb::dbBlockage_create $block [expr {round(($left - 20.0) * $dbu)}] \
    [expr {round(($bottom - 30.0) * $dbu)}] [expr {round(($right + 20.0) * $dbu)}] [expr {round($bottom * $dbu)}]]
  $mouth setSoft
}
