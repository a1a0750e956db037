# cell list of a layout with the spare cells' connections, or the leakage at one corner
if {[info exists ::env(LIBS)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
}
set block [ord::get_db_block]

# cells, spare pins and the members of the spares' nets
if {[info exists ::env(CELLS)]} {
  set out [open $::env(CELLS) w]
  puts $out "dbu\t[$block getDbUnitsPerMicron]"
  set spare_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $out [join [list cell $name [$master getName] [$master getType] \
      [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] "\t"]
    if {![string match spare_* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set net_name -
      if {$net ne "NULL"} {
        set net_name [$net getName]
        dict set spare_nets $net_name $net
      }
      puts $out [join [list pin $name [$mterm getName] [$mterm getIoType] $net_name] "\t"]
    }
  }
  dict for {net_name net} $spare_nets {
    foreach iterm [$net getITerms] {
      puts $out [join [list member $net_name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$iterm getMTerm] getIoType]] "\t"]
    }
    foreach bterm [$net getBTerms] {
      puts $out [join [list port $net_name [$bterm getName]] "\t"]
    }
  }
  close $out
  puts "CELLS WRITTEN $::env(CELLS)"
  exit 0
}

# leakage of the spares and of the block
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
report_power -instances [get_cells spare_*] -digits 6 -format json > $::env(OUT)/spares.json
report_power -digits 6 -format json > $::env(OUT)/groups.json
puts "POWER WRITTEN $::env(OUT)"
