# power grid
# M1 and M2 rails, M5 and M6 straps across the core and over the SRAMs, whose supply stripes
# run on M4, and M8 and M9 for power alone. M7 carries signals only, and M6 runs parallel to
# M8, so the M5 straps meet M8 by stacked vias.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# The M6 straps stand 10.8 um apart. At 5.4 um they took a seventh of M6 below the SRAM row, where
# the channels' nets turn east and west, and global routing overflowed there. M8 runs parallel to
# M6, so each M8 strap lies in a gap between two M6 pairs, where the stacked vias from M5 find
# room. With straps at 16 um, those over an M6 strap of the other net got none, and VDD kept 4 via
# stacks against 740 for VSS.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 16.2 -offset 3.405
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between the upper layers break the deck's cut spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x128} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
