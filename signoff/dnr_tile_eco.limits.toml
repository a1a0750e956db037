# Turrachersee-DNR tile, functional ECO on the two-lane layout: the released block's limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# abstract SRAM models, so drop figures built on them are estimates
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.5

[timing]
max_delay_ns = 0.943

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# pixel ingress, fetch unit adjacent
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
against = "mean"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# denoised color egress
[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
against = "mean"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# history egress
[[timing.port]]
name = "hist_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
against = "mean"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# register ring
[[timing.port]]
name = "ring_rx_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_tx_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# tile throughput, 80,000 / lanes + 4,000 cycles (24,000 at four lanes)
[[goal]]
figure = "tile_cycle_margin"
value = "80000 / bench_lanes + 4000 - bench_tile_cycles"
min = 0

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

# outline, fixed at RTL freeze: a 2:1 die around the core that the frozen netlist fills at 54%
# (core 364.50 x 182.25 um, 66,430 um2)
[[goal]]
figure = "die_area_um2"
min = 66430
max = 69700
