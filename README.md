# dnr_tile

`dnr_tile` is the Turrachersee-DNR denoiser tile. It takes one 44 x 44 pixel region at a time,
blends each pixel with its reprojected history, estimates the luminance variance and runs three
edge-stopped a-trous passes of a 5 x 5 B3-spline filter, then sends the denoised 16 x 16 centre and
the next frame's history. It is one flat ASAP7 block with eight SRAM macros, built for 1.06 GHz at
the SS corner, with two filter lanes.

![layout](doc/layout.png)

The routed block (`runs/006_full_signoff.rst`): macro row along the north edge with a shared channel
per buffer pair, logic below, the process-monitor keep-out at the south-east corner.

**The block is not signed off.** The first whole sign-off run (commit 50e7a7f) found misses in
timing (a timer crash in shift mode), IR drop, crossings and structure, and was stopped before DRC,
gate-level simulation and mutants ended. Since then the timing, crossing and structure checks pass on
that layout (`runs/007_timing_signoff.rst`) and the power grid is fixed, but no whole run has passed.
`signoff/pending` lists the open items.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact to the model on every tile | 11 bench runs, 13 tiles, all pass; coverage 99.4% lines, 99.2% branches | sign-off bench and coverage, commit 899f764 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (seed 2: 26 of 30, 19 of 20) | sign-off mutants, commit 899f764 |
| throughput | at most 80,000 / lanes + 4,000 cycles a tile | 42,496 cycles at 2 lanes (limit 44,000) | workload run |
| lanes | 2 to 4, nearest 50,000 placed cells | 2 | `runs/001_first_synthesis.rst` |
| cells | about 50,000 (an estimate) | 113,952 synthesized, 136,474 placed | `runs/006_full_signoff.rst` |
| setup at SS, 5% OCV, 28 ps | slack >= 0 | +21.3 ps by sign-off, both modes, all corners | `runs/007_timing_signoff.rst` |
| hold at SS and FF, 8 ps | slack >= 0 | +4.2 ps by sign-off, both modes, all corners | `runs/007_timing_signoff.rst` |
| placed timing (trial netlist) | WNS no worse than -47 ps | -15.4 ps, then +2.6 ps with inferred clock gates | `runs/002_placement.rst` |
| starting utilization | 54% | 54.07% (core -0.13% from the formula) | `runs/006_own_checks.rst` |
| SLVT share | at most 28% of cells | 14.3% | `runs/006_own_checks.rst` |
| flops behind clock gates | at least 90% | 99.5% | `runs/006_own_checks.rst` |
| idle power | at most 15% of full load | 6.2% at TT (15.9% at SS) | `runs/006_own_checks.rst` |
| quarter-rate power | at most 40% of full load | 28.8% at TT (38.6% at SS) | `runs/006_own_checks.rst` |
| static IR drop | within 3% per rail | VSS 0.72%; VDD 218% before the grid fix, not yet rerun | `runs/006_full_signoff.rst` |
| scan | 16 chains, full scan | 16 chains shift through (1,340 to 1,341 flops, ring chain 236) | `runs/006_own_checks.rst` |

Power and IR-drop figures rest on the abstract SRAM models (a typical-only view, and 4 mW or 2.5 mW
per macro), so they are estimates.

## RTL freeze

The RTL froze at commit e897002, at 113,952 synthesized cells. The outline follows from it: core
364.50 x 182.25 um (66,430 um2), die 368.82 x 186.57 um (68,811 um2), 54.07% filled at the
floorplan. Later RTL changes need a reason from a report, a review or a failing test.

## Status

Closed: the specification and interface, the reference model, the RTL at two lanes, the testbench
(bit-exact on every tile, coverage and mutants above their bars), constraints for both modes, the
flow from synthesis through scan, clock tree, routing and GDS, the hand-off views, and the project's
own checks for gated flops, SLVT, utilization, scan shift, four-state reset, operand isolation and
power ratios.

Open: a whole sign-off run that passes on the current commit (the shift-mode timing, IR drop and
crossing fixes are not yet through one), DRC on the current grid, and the cell count,
which is 2.3 times the requirements' estimate. The idle power ratio meets its limit at the typical
corner and misses it at SS, where leakage at 100 C dominates idle power.

## Use

    make ci           # the test command (.ci/run): model checks, sign-off lock, design, bench,
                      # mutants and coverage, the flow through placement, equivalence, early
                      # sign-off and the floorplan checks
    make place        # synthesis, floorplan, scan and placement under build/flow/
    make signoff      # a clean build to GDS and the views, the whole sign-off, the own checks
    make own-checks   # the project's own checks on the last layout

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
