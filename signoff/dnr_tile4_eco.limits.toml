# Turrachersee-DNR tile, functional ECO on the four-lane layout: the released derivative's limits from the specification
kind = "block"
kit = "asap7"
# planned size: twice the four-lane estimate of about 146,000 synthesized cells
# (the size check allows 1.5 times this setting)
cells = 292000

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

# tile throughput at four lanes, 80,000 / 4 + 4,000 = 24,000 cycles
[[goal]]
figure = "tile_cycle_margin"
value = "80000 / bench_lanes + 4000 - bench_tile_cycles"
min = 0

[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# outline, fixed at the derivative's RTL freeze: a 2:1 die around the core that the frozen
# four-lane netlist fills at 54% (core 387.72 x 193.86 um, 75,163 um2; die 396.36 x 198.18 um)
[[goal]]
figure = "die_area_um2"
min = 75163
max = 78650
