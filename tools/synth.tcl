# dnr_tile synthesis at the SS corner
# Environment: PLATFORM_DIR, SYNTH_RTL (sources, package first), SYNTH_DEFINES, SYNTH_SDC, SYNTH_OUT,
# SYNTH_THREADS

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# libraries
# The standard cells come first because the first library sets the units (ps). The SRAM
# views are in ns and are read last.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Every flop must have a scan twin (SDFH), which leaves DFFHQN x1 to x3. Inferred clock gates
# are the cell that the RTL instantiates, and the small drive strengths crowd the rows.
set clock_gate_cell ICGx1_ASAP7_75t_L
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FA* HA* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
unset_dont_use $clock_gate_cell

# design, with the configuration's defines (none for the two-lane block)
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top dnr_tile {*}$defines {*}$::env(SYNTH_RTL)

# Units stay apart for the cell count, with logic still optimised across them.
set_keep_hierarchy -all -across

# Registers keep their names and polarity, so that the equivalence and sign-off checks can
# pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Load-enabled register banks get clock gates in place of their feedback multiplexers. A gate
# takes up to 32 flops, one leaf cluster of the clock tree. Split by drive alone (seven flops) the
# 2,953 gates each got a leaf buffer, and the tree's skew rose from 73 to 181 ps.
# The test enables are tied low here and joined to scan_en after the floorplan.
set_clock_gating -cells $clock_gate_cell -max_bits 32

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -stages $out_dir/stages
write_hints $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/dnr_tile.v
