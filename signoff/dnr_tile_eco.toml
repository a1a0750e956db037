# Functional ECO on the two-lane layout of release 1.1: the BUILD register, spare islands and
# metal-programmable revision ties, made on the released routed database (make eco CONFIG=dnr_tile_eco)
include = "signoff/dnr_tile_eco.limits.toml"
design = "designs/dnr_tile_eco.json"

[files]
synth = "build/eco/flow/synth/dnr_tile.v"
def = "build/eco/flow/final/dnr_tile.def"
gds = "build/eco/flow/final/dnr_tile.gds"

# The start is release 1.1's final DEF, which the main flow builds (make final).
[frozen]
start = "build/flow/final/dnr_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# Exceptions: the gates of the replaced cones that the patch leaves dead and removes (the ECO's
# removed_cells.txt). Fill is not compared.
except = ["_7540_", "load_slew10811", "load_slew10812", "load_slew11014", "load_slew11298", "rebuffer10803", "rebuffer6416", "rebuffer6417", "rebuffer7379", "rebuffer7389", "remap14817", "remap14818", "u_ingress._3527_", "u_ingress._3530_", "u_ingress._3531_", "u_ingress._4564_", "u_ingress._5334_", "u_ingress._5434_", "u_ingress._5435_", "u_ingress._5436_", "u_ingress._5437_", "u_ingress._5438_", "u_ingress._5439_", "u_ingress._5440_", "u_ingress._5468_", "u_ingress._5469_", "u_ingress._5470_", "u_ingress._5471_", "u_ingress._5472_", "u_ingress._5473_", "u_ingress._5474_", "u_ingress._5478_", "u_ingress._5479_", "u_ingress._5480_", "u_ingress._5481_", "u_ring_node._0792_", "u_ring_node._0793_", "u_ring_node._0794_", "u_ring_node._0797_", "u_ring_node._0798_", "u_ring_node._0799_", "u_ring_node._0808_", "u_ring_node._0809_", "u_ring_node._0810_", "u_ring_node._0817_", "u_ring_node._0818_", "u_ring_node._0819_", "u_ring_node._0822_", "u_ring_node._0823_", "u_ring_node._0825_", "u_ring_node._0826_", "u_ring_node._0827_", "u_ring_node._0909_", "u_ring_node._0910_", "u_ring_node._0918_", "u_ring_node._0919_", "u_ring_node._0925_", "u_ring_node._0926_", "u_ring_node._0927_", "u_ring_node._0928_", "u_ring_node._0932_", "u_ring_node._0953_", "u_ring_node._0954_", "u_ring_node._0955_", "u_ring_node._0956_", "u_ring_node._0971_", "u_ring_node._0972_", "u_ring_node._0973_", "u_ring_node._0974_", "u_ring_node._0976_", "u_ring_node._0977_", "u_ring_node._0978_", "u_ring_node._0979_", "u_ring_node._0981_", "u_ring_node._0982_", "u_ring_node._0983_", "u_ring_node._0984_", "u_ring_node._0987_", "u_ring_node._0988_", "u_ring_node._0989_", "u_ring_node._0990_", "u_sequencer._0589_", "u_sequencer._0614_", "u_sequencer._0631_", "u_sequencer._0636_", "u_sequencer._0749_", "u_sequencer._0757_", "u_sequencer._0763_", "u_sequencer._0848_", "u_sequencer._0904_", "u_sequencer._0905_"]
reason = "the patch replaces the cones of the changed ring node, ingress and sequencer registers and removes the gates that it leaves dead"

[[mode]]
name = "func"
sdc = ["constraints/dnr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dnr_tile_shift.sdc"]

# overwrite-on-write models; the kit's model ORs a write into the word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# raw reset pins reach only their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in their own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Scan ports in functional mode carry no traffic (scan_en is held 0), but every port needs a
# bound. Half a period each way, from the port's own driver and load.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.471]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.471]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# crossings between the core and the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.change_flag", "u_ring_node.settings_ack", "u_ring_node.tile_ack", "u_ring_node.u_core.core_busy_held", "u_ring_node.u_core.settings_request", "u_ring_node.u_core.tile_request"]
reason = "four-phase request and acknowledge flags of the settings capture and the tile-done event, the change flag and the busy level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_sigma_l", "u_ring_node.snapshot_sigma_z", "u_ring_node.snapshot_sigma_n", "u_ring_node.snapshot_depth_tol", "u_ring_node.snapshot_normal_thr"]
reason = "the ring side holds its settings snapshot steady from request to acknowledge; the core loads it only on the synchronized acknowledge, which also opens the registers' clock gate"

# in scan shift the raw resets still enter their synchronizers only
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins, synchronized in their own domain"

[[allow]]
what = "unread_input"
names = ["in_data[222]", "in_data[223]", "in_data[358]", "in_data[359]", "in_data[494]", "in_data[495]", "in_data[630]", "in_data[631]", "in_data[666]", "in_data[667]", "in_data[668]", "in_data[669]", "in_data[670]", "in_data[671]"]
reason = "reserved ingress bits that the specification ignores: bits 47 and 46 of each history tap's normal-depth field and the six bits above the tile-start bit"

# the ECO's own targets: no start cell moved, timing within 5 ps of the released figures
# (setup +22.2 ps, hold +5.1 ps at FF), and the lane count that BUILD reports
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0172

[[goal]]
figure = "hold_slack_ns"
min = 0.0001

[[goal]]
figure = "bench_lanes"
min = 2
max = 2

# faults in the new decode that the bench must catch, planted in the patched copy

[[fault]]
name = "eco_build_at_07"
build = "patch -s build/eco/src/rtl/dnr_ring_node.sv tests/faults/eco_build_at_07.patch"
fails = "bench"

[[fault]]
name = "eco_lanes_stuck"
build = "patch -s build/eco/src/rtl/dnr_ring_node.sv tests/faults/eco_lanes_stuck.patch"
fails = "bench"

[[fault]]
name = "eco_revision_inverted"
build = "patch -s build/eco/src/rtl/dnr_ring_node.sv tests/faults/eco_revision_inverted.patch"
fails = "bench"

[[fault]]
name = "eco_build_write_flag"
build = "patch -s build/eco/src/rtl/dnr_ring_node.sv tests/faults/eco_build_write_flag.patch"
fails = "bench"
