# dnr_tile

`dnr_tile` is the Turrachersee-DNR denoiser tile. It takes one 44 x 44 pixel region at a time,
blends each pixel with its reprojected history, estimates the luminance variance and runs three
edge-stopped a-trous passes of a 5 x 5 B3-spline filter, then sends the denoised 16 x 16 centre and
the next frame's history. It is one flat ASAP7 block with eight SRAM macros, built for 1.06 GHz at
the SS corner, with two filter lanes.

![layout](doc/layout.png)

The routed block, 373.14 x 186.57 um: macro row along the north edge with a shared channel per
buffer pair, logic below, the process-monitor keep-out at the south-east corner.

The block is signed off and released as 1.0. The whole sign-off of a clean clone of commit a100fc3
(run 014) gave `SIGNOFF PASS dnr_tile: 28 passed`, and the release run of commit 5d9fdda (run 015)
`SIGNOFF PASS dnr_tile: 29 passed` with nothing open; the project's own checks and the read-back of
the views passed in both.

## Targets and results

Figures are from the release run 015 (commit 5d9fdda), whose figures equal those of run 014 (commit
a100fc3), unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact to the model on every tile | 11 bench runs, 13 tiles, all pass on RTL and on both netlists from every start; coverage 99.4% lines, 99.2% branches | sign-off bench, gatesim, coverage |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0%; the three survivors are equivalent (`runs/010_mutants.rst`) | sign-off mutants |
| throughput | at most 80,000 / lanes + 4,000 cycles a tile | 42,496 cycles at 2 lanes (limit 44,000) | sign-off bench |
| lanes | 2 to 4, nearest 50,000 placed cells | 2 | `runs/001_first_synthesis.rst` |
| cells | about 50,000 (an estimate) | 113,952 synthesized, 138,767 placed | sign-off size and placement |
| outline | 2:1 rectangle | die 373.14 x 186.57 um, core 364.50 x 182.25 um | sign-off size, floorplan check |
| setup at SS, 5% OCV, 28 ps | slack >= 0 | +15.5 ps, both modes, all corners | sign-off slack |
| hold at SS and FF, 8 ps | slack >= 0 | +9.8 ps at FF (+24.8 ps at SS) | sign-off slack |
| clock slew | at most 60 ps | 33.7 ps | sign-off clocks |
| starting utilization | 54% | 54.07% (core -0.13% from the formula) | own check |
| SLVT share | at most 28% of cells | 3.57% of placed cells | own check |
| flops behind clock gates | at least 90% | 99.48% | own check |
| idle power | at most 15% of full load | 6.5% at TT, 13.0% at SS | own check |
| quarter-rate power | at most 40% of full load | 28.8% at TT, 35.1% at SS | own check |
| static IR drop | within 3% per rail | 0.81% (5.7 mV), estimate | sign-off ir |
| DRC | no class beyond a stock block's | 0 (145 of 722 windows, as the command samples) | sign-off drc |
| LVS, routing | clean | pass; 0 router violations; global route with no edge over capacity | sign-off lvs, routing |
| scan | 16 chains, full scan | 16 chains shift through (236 to 1,341 flops) | own check |
| power (workload, TT) | summary | 62.6 mW, of which 41.8 mW macros (estimate) | sign-off power, `doc/power.rst` |

Power and IR-drop figures rest on the abstract SRAM models (a typical-only view, and 4 mW or 2.5 mW
per macro), so they are estimates, as is every timing figure through a macro.

## Release 1.0

Release 1.0 is commit 5d9fdda, the layout of run 014. The release run, `make signoff RELEASE=1`
on a clean clone of that commit (run 015, `runs/015_release.rst`), gave

    SIGNOFF PASS dnr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with nothing pending and its figures equal to run 014's record, and the own checks and the read-back
of the views passed. Later commits change documents and run records only. The views below are built
by `make views` and read back by `make views-check` as the partition will read them: the LEF's size,
pin sides and obstructions with the monitor's corner left open, the Liberty within 1.10 ps of the
routed block at SS and 0.59 ps at FF, the netlist linked and the SPEF annotating it.

| file | corner | use |
|---|---|---|
| `dnr_tile.gds` | any | layout for the partition's GDS merge, DRC and LVS |
| `dnr_tile.lef` | any | abstract for placement and routing |
| `dnr_tile_slow.lib` | SS, 0.63 V, 100 C | timing model for setup and hold (estimate through the SRAMs) |
| `dnr_tile_fast.lib` | FF | timing model for hold (estimate through the SRAMs) |
| `dnr_tile.v` | any | routed netlist for flat timing, gate-level simulation and LVS |
| `dnr_tile_slow.spef`, `dnr_tile_fast.spef` | SS, FF | parasitics of the routed netlist |
| `dnr_tile_func.sdc`, `dnr_tile_shift.sdc` | SS and FF | functional and scan shift constraints |

`doc/integration.rst` gives pins, straps, insertion delays, resets, scan chains, the keep-out and
the known limits; `doc/power.rst` the power summary. Figures that rest on the abstract SRAM models
(timing through a macro, power, drop) are estimates.

## RTL freeze

The RTL froze at commit e897002, at 113,952 synthesized cells. The outline follows from it: core
364.50 x 182.25 um (66,430 um2), 54.07% filled at the floorplan, and a die exactly 2:1 around it,
373.14 x 186.57 um (69,617 um2). Later RTL changes need a reason from a report, a review or a
failing test.

## Status

Closed: the specification and interface, the reference model, the RTL at two lanes, the testbench
(bit-exact on every tile, coverage and mutants above their bars), constraints for both modes, the
flow from synthesis through scan, clock tree, routing, the routed ECO and GDS, the hand-off views
and their read-back, the power summary, the integration notes, the project's own checks, and a
whole sign-off run that passes. Since run 009 the die is exactly 2:1, the SRAM clocks lead their
channel registers by 80 ps or more so that no macro input needs a hold buffer, global routing ends
with no edge over capacity, and the lead delay buffers are sized on the routed block for clock slew
(`runs/012_closure.rst`, `runs/013_clock_slew.rst`).

Open: the cell count is 2.8 times the requirements' estimate (138,767 placed against about 50,000),
because of full scan, the SRAM channel registers and the repair buffers. DRC runs on the windows
that the command samples, not on the whole die. The SRAMs are abstract models, so figures through
them are estimates. Global routing runs near capacity at the central channel mouth (120% of what
detailed routing can fill in its tightest area), so a change ahead of global route can bring back an
edge or two over capacity.

## Margin

The ten worst endpoints of run 014 are in `runs/014_signoff.rst` (`make worst-paths`). Setup at SS
(+15.5 ps) is limited by register-to-register paths inside lane 0, from the colour registers to the
next luminance, then by the temporal unit's normalization and the ingress-to-temporal weights. Hold at
FF (+9.8 ps) is limited at the moments odd SRAM's write-data inputs, whose channel registers the
routed ECO's stronger delay buffers now clock a few ps earlier; the next endpoints are scan inputs.

For more setup margin we would try, in order: SLVT on the cells of those lane paths (the share is
3.6% against a limit of 28%); useful skew on the next-luminance registers, with a delay buffer on
their clock as the SRAM channels already have; and, with a reason for an RTL change, a pipeline
register inside the luminance sum. For more hold margin at the macros, a weaker ECO master for the
lead delay buffers (BUFx4f, about 3 ps more delay at an estimated 47 ps of slew) or a larger lead at
the clock stage (`SRAM_CLOCK_LEAD_PS`).

## Use

    make ci           # the test command (.ci/run): model checks, sign-off lock, design, bench,
                      # mutants and coverage, the flow through placement, equivalence, early
                      # sign-off and the floorplan checks
    make place        # synthesis, floorplan, scan and placement under build/flow/
    make signoff      # a clean build to GDS and the views, the whole sign-off, the own checks and
                      # the read-back of the views (RECORD=1 renews runs/signoff.csv, RELEASE=1
                      # holds the run to the release bars, SIGNOFF_JOBS sets the cores)
    make views        # GDS, LEF, Liberty, netlist, SPEF and SDC under build/views/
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
| `doc/` | specification, interface, integration notes, power summary, design review, pictures |
| `model/` | reference model, tile generator and the model's checks |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, macro models, harnesses of the own checks |
| `tests/cases/` | generated tiles with expected outputs, and bad inputs for the checks |
| `constraints/` | SDC for functional and scan shift modes |
| `flow/` | floorplan, macros, pins, power grid, scan, clock, routing, ECO and view scripts |
| `tools/` | synthesis script and tool commands |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table (`runs.csv`) and records |
| `scripts/` | CI, the project's own checks and the read-back of the views |
