# Functional ECO on the four-lane layout of release 2.0: the BUILD register, spare islands and
# metal-programmable revision ties, made on the released routed database (make eco CONFIG=dnr_tile4_eco)
include = "signoff/dnr_tile4_eco.limits.toml"
design = "designs/dnr_tile4_eco.json"

# The fresh synthesis of the patched copy rebuilds the variance unit's moment sums in another form,
# which equiv leaves undecided (53 registers of u_variance), so equiv takes the start's synthesis with
# the patch's cones (make eco-reference). rtl, and make eco-equivalence in full, compare the final
# netlist with the patched RTL.
[files]
synth = "build/dnr_tile4/eco/flow/eco_reference/dnr_tile.v"
def = "build/dnr_tile4/eco/flow/final/dnr_tile.def"
gds = "build/dnr_tile4/eco/flow/final/dnr_tile.gds"

# The start is release 2.0's final DEF, which the main flow builds (make final CONFIG=dnr_tile4).
[frozen]
start = "build/dnr_tile4/flow/final/dnr_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# Exceptions: the gates of the replaced cones that the patch leaves dead and removes (the ECO's
# removed_cells.txt). Fill is not compared.
except = ["load_slew14222", "rebuffer10805", "rebuffer10807", "rebuffer18448", "rebuffer18449", "rebuffer2454", "rebuffer2473", "rebuffer2480", "rebuffer2481", "rebuffer2823", "rebuffer2833", "rebuffer7598", "rebuffer7599", "rebuffer7600", "rebuffer7602", "rebuffer7603", "rebuffer8715", "u_ingress._3501_", "u_ingress._3597_", "u_ingress._3598_", "u_ingress._3599_", "u_ingress._3600_", "u_ingress._3609_", "u_ingress._4810_", "u_ingress._4872_", "u_ingress._4885_", "u_ingress._4886_", "u_ingress._4887_", "u_ingress._5483_", "u_ingress._5484_", "u_ingress._5485_", "u_ingress._5486_", "u_ingress._5487_", "u_ingress._5488_", "u_ingress._5489_", "u_ingress._5490_", "u_ingress._5491_", "u_ingress._5492_", "u_ingress._5493_", "u_ingress._5494_", "u_ingress._5495_", "u_ingress._5496_", "u_ingress._5497_", "u_ingress._5498_", "u_ingress._5499_", "u_ingress._5500_", "u_ring_node._0757_", "u_ring_node._0759_", "u_ring_node._0762_", "u_ring_node._0766_", "u_ring_node._0811_", "u_ring_node._0812_", "u_ring_node._0843_", "u_ring_node._0855_", "u_ring_node._0856_", "u_ring_node._0857_", "u_ring_node._0861_", "u_ring_node._0862_", "u_ring_node._0863_", "u_ring_node._0864_", "u_ring_node._0865_", "u_ring_node._0866_", "u_ring_node._0867_", "u_ring_node._0871_", "u_ring_node._0872_", "u_ring_node._0873_", "u_ring_node._0898_", "u_ring_node._0924_", "u_ring_node._0925_", "u_ring_node._0926_", "u_ring_node._0927_", "u_ring_node._0928_", "u_ring_node._0929_", "u_ring_node._0956_", "u_ring_node._0957_", "u_ring_node._0960_", "u_ring_node._0961_", "u_ring_node._0962_", "u_ring_node._0963_", "u_ring_node._0968_", "u_ring_node._0969_", "u_ring_node._0970_", "u_ring_node._0971_", "u_ring_node._0975_", "u_ring_node._0976_", "u_ring_node._0977_", "u_ring_node._0978_", "u_ring_node._0985_", "u_ring_node._0986_", "u_sequencer._0621_", "u_sequencer._0734_", "u_sequencer._0745_", "u_sequencer._0746_", "u_sequencer._0876_", "u_sequencer._0877_", "u_sequencer._0928_", "u_sequencer._0935_"]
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
# (setup +18.5 ps, hold +9.2 ps at FF), and the lane count that BUILD reports
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0135

[[goal]]
figure = "hold_slack_ns"
min = 0.0042

[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# faults in the new decode that the bench must catch, planted in the patched copy

[[fault]]
name = "eco_build_at_07"
build = "patch -s build/dnr_tile4/eco/src/rtl/dnr_ring_node.sv tests/faults/eco_build_at_07.patch"
fails = "bench"

[[fault]]
name = "eco_lanes_stuck"
build = "patch -s build/dnr_tile4/eco/src/rtl/dnr_ring_node.sv tests/faults/eco_lanes_stuck.patch"
fails = "bench"

[[fault]]
name = "eco_revision_inverted"
build = "patch -s build/dnr_tile4/eco/src/rtl/dnr_ring_node.sv tests/faults/eco_revision_inverted.patch"
fails = "bench"

[[fault]]
name = "eco_build_write_flag"
build = "patch -s build/dnr_tile4/eco/src/rtl/dnr_ring_node.sv tests/faults/eco_build_write_flag.patch"
fails = "bench"
