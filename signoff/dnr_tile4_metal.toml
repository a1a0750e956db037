# Metal-only rehearsal on the four-lane ECO layout: the metal revision set to 1 by reconnecting one
# revision bit to the tie of the other value beside it (make eco CONFIG=dnr_tile4_metal). Not released.
include = "signoff/dnr_tile4_metal.limits.toml"
design = "designs/dnr_tile4_metal.json"

# The fresh synthesis of the patched copy rebuilds the variance unit's moment sums in another form,
# which equiv leaves undecided (53 registers of u_variance), so equiv takes the start's synthesis with
# the patch's cones (make eco-reference). rtl, and make eco-equivalence in full, compare the final
# netlist with the patched RTL.
[files]
synth = "build/dnr_tile4/metal/flow/eco_reference/dnr_tile.v"
def = "build/dnr_tile4/metal/flow/final/dnr_tile.def"
gds = "build/dnr_tile4/metal/flow/final/dnr_tile.gds"

# The start is the four-lane ECO's final DEF: the same cells in the same places, fill too.
[frozen]
start = "build/dnr_tile4/eco/flow/final/dnr_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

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

# a metal-only change: no cell moved or resized, one net rerouted. The frozen check counts the
# revision tie that now drives the bit as one cell added and the one it replaces as one removed,
# while base_layers finds the same cells in the same places.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1
