# hold slack at every register and macro input of a saved stage, at one corner
# Environment: DB, SDC, LIBS, PARASITICS (placement, extracted or a SPEF path), PLATFORM_DIR, RULES, OUT
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)

set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RULES)
  write_spef $::env(OUT).spef
  read_spef $::env(OUT).spef
} else {
  read_spef $parasitics
}

# The port budgets count from the mean clock arrival, so the constraints follow the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set file [open $::env(OUT) w]
puts $file "pin\tkind\tslack_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    set pins {D SI}
  } elseif {[string match fakeram* $master]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
  } else {
    continue
  }
  foreach pin_name $pins {
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e6} {
      continue
    }
    puts $file "[get_full_name $pin]\t$pin_name\t[format %.2f $slack]"
    incr count
  }
}
close $file
puts "hold slack of $count pins written to $::env(OUT)"
