# dnr_tile

`dnr_tile` is the Turrachersee-DNR denoiser tile. It takes one 44 x 44 pixel region at a time,
blends each pixel with its reprojected history, estimates the luminance variance and runs three
edge-stopped a-trous passes of a 5 x 5 B3-spline filter, then sends the denoised 16 x 16 centre and
the next frame's history. It is one flat ASAP7 block with eight SRAM macros, built for 1.06 GHz at
the SS corner, with two filter lanes.

![layout](doc/layout.png)

The routed block: macro row along the north edge with a shared channel per buffer pair, logic
below, the process-monitor keep-out at the south-east corner.

**The 2:1 layout is not signed off yet.** Commit 1d22cdf makes the die exactly 2:1
(373.14 x 186.57 um), gives early channel registers a delay buffer so that no SRAM input needs hold
padding, and ends global routing with no edge over capacity (`runs/012_closure.rst`). Its whole
sign-off passed 27 checks and failed `clocks`: the BUFx2 delay buffers give 87.9 ps of clock slew at
TT at 192 pins against 60 ps, listed in `signoff/pending`. The table below is still that of run 009
(commit 7f025be, the earlier 1.977:1 die), which signed off with `SIGNOFF PASS dnr_tile: 28 passed`.

## Targets and results

Figures are from run 009 (commit 7f025be) unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact to the model on every tile | 11 bench runs, 13 tiles, all pass on RTL and on both netlists from every start; coverage 99.4% lines, 99.2% branches | sign-off bench, gatesim, coverage |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0% | sign-off mutants |
| throughput | at most 80,000 / lanes + 4,000 cycles a tile | 42,496 cycles at 2 lanes (limit 44,000) | workload run |
| lanes | 2 to 4, nearest 50,000 placed cells | 2 | `runs/001_first_synthesis.rst` |
| cells | about 50,000 (an estimate) | 113,952 synthesized, 137,528 placed | sign-off size and placement |
| setup at SS, 5% OCV, 28 ps | slack >= 0 | +16.4 ps, both modes, all corners | sign-off slack |
| hold at SS and FF, 8 ps | slack >= 0 | +6.4 ps at FF (+20.7 ps at SS) | sign-off slack |
| starting utilization | 54% | 54.07% (core -0.13% from the formula) | own check |
| SLVT share | at most 28% of cells | 3.93% of placed cells | own check |
| flops behind clock gates | at least 90% | 99.48% | own check |
| idle power | at most 15% of full load | 5.1% at TT, 12.1% at SS | own check |
| quarter-rate power | at most 40% of full load | 27.7% at TT, 34.5% at SS | own check |
| static IR drop | within 3% per rail | 0.74% (5.2 mV) on VDD and VSS | sign-off ir |
| DRC | no class beyond a stock block's | 0 (141 of 703 windows, as the command samples) | sign-off drc |
| LVS, routing | clean | pass; 0 router violations | sign-off lvs, routing |
| scan | 16 chains, full scan | 16 chains shift through (236 to 1,341 flops) | own check |
| power (workload, TT) | summary | 61.8 mW, of which 41.8 mW macros (estimate) | sign-off power |

Power and IR-drop figures rest on the abstract SRAM models (a typical-only view, and 4 mW or 2.5 mW
per macro), so they are estimates.

## RTL freeze

The RTL froze at commit e897002, at 113,952 synthesized cells. The outline follows from it: core
364.50 x 182.25 um (66,430 um2), die 368.82 x 186.57 um (68,811 um2), 54.07% filled at the
floorplan. Later RTL changes need a reason from a report, a review or a failing test.

## Status

Closed: the specification and interface, the reference model, the RTL at two lanes, the testbench
(bit-exact on every tile, coverage and mutants above their bars), constraints for both modes, the
flow from synthesis through scan, clock tree, routing and GDS, the hand-off views, the project's own
checks, and a whole sign-off run that passes. SLVT cells with setup slack are raised to LVT after
global route, which took the idle ratio at SS from 15.9% to 12.1%
(`runs/009_leakage_recovery.rst`).

Open: the cell count is 2.3 times the requirements' estimate. Global routing ends 12 gcell edges
one track over the derated capacity, all with free tracks, and detailed routing is clean. Hold at
FF is the tightest figure (+6.4 ps), at the moments macros, whose clock branch lags their channel
registers, so hold repair pads their inputs (`doc/design_review.rst`, C1).

## Use

    make ci           # the test command (.ci/run): model checks, sign-off lock, design, bench,
                      # mutants and coverage, the flow through placement, equivalence, early
                      # sign-off and the floorplan checks
    make place        # synthesis, floorplan, scan and placement under build/flow/
    make signoff      # a clean build to GDS and the views, the whole sign-off, the own checks
                      # (RECORD=1 renews runs/signoff.csv, SIGNOFF_JOBS sets the cores)
    make own-checks   # the project's own checks on the last layout
    make power-summary  # doc/power.rst from the own power check's activity and the last
                        # sign-off run on the same layout (POWER_SIGNOFF names another run)

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions
and the steps each one runs. OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Yosys and KLayout come
with the machine. `build/` is made by the first command and never committed.

## Layout

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, design review, pictures |
| `model/` | reference model, tile generator and the model's checks |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, macro models, harnesses of the own checks |
| `tests/cases/` | generated tiles with expected outputs, and bad inputs for the checks |
| `constraints/` | SDC for functional and scan shift modes |
| `flow/` | floorplan, macros, pins, power grid, scan, clock and routing scripts |
| `tools/` | synthesis script and tool commands |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table (`runs.csv`) and records |
| `scripts/` | CI and the project's own checks |
