include = "signoff/dnr_tile.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dnr_tile.v"
def = "build/flow/final/dnr_tile.def"
gds = "build/flow/final/dnr_tile.gds"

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
