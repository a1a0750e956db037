# dnr_tile

`dnr_tile` is the Turrachersee-DNR denoiser tile. It takes one 44 x 44 pixel region at a time,
blends each pixel with its reprojected history, estimates the luminance variance and runs three
edge-stopped a-trous passes of a 5 x 5 B3-spline filter, then sends the denoised 16 x 16 centre and
the next frame's history. It is one flat ASAP7 block with eight SRAM macros, built for 1.06 GHz at
the SS corner, in two configurations: `dnr_tile` with two filter lanes (release 1.1) and the
four-lane derivative `dnr_tile4` (release 2.0), the same RTL with `LANES` at 4 on its own larger
outline. A functional ECO on both released layouts, `dnr_tile_eco` and `dnr_tile4_eco`, adds a
read-only BUILD register, spare-cell islands and metal-programmable revision bits, and mends pixel
ingress so that the port decides where a tile starts and ends; they are released as 1.2 and 2.1,
commit 3eda259 (see Functional ECO and Releases 1.2 and 2.1).

![layout](doc/layout.png)

The routed two-lane block `dnr_tile` of release 1.1 (run 025), 373.14 x 186.57 um: macro row along the north edge with a shared channel per
buffer pair, logic below, the process-monitor keep-out at the south-east corner.

The block is released as 1.1, commit 48025e0, a drop-in for release 1.0 (commit 5d9fdda) with the
same RTL, outline, pins and function and 17% less standard-cell power in the sustained workload.
Its release run (run 026) gave `SIGNOFF PASS dnr_tile: 30 passed`, with the frozen check
against the 1.0 layout and the record of run 025 compared. Of 1.1's own targets only the idle
ratio at SS stays open (`signoff/pending`).

The four-lane derivative `dnr_tile4` is built under `build/dnr_tile4/` by `make ... CONFIG=dnr_tile4`
and released as 2.0, commit ea60179 (see Release 2.0). Its record run (run 032, layout of commit
977006f) gave `SIGNOFF PASS dnr_tile4: 28 passed`, with its rows in `runs/signoff.csv`, and the
release run from a clean clone of ea60179 (run 033) rebuilt both configurations, and the command
gave SIGNOFF PASS for each. Release 2.0 is not signed off, because its own clock budget fails on
the colour B odd SRAM lead (-8.0 ps at FF; Release 2.0 and the open list below).
The two-lane build on main still gives release 1.1's layout: its final DEF at eight threads is
`fe70c88ff3a0` (runs 032 and 033).

| configuration | stage | closed | open |
|---|---|---|---|
| `dnr_tile`, two lanes | released (1.1, commit 48025e0) | every target of the specification but the ingress rule in the open column; sign-off passes (run 026) | 1.1's idle ratio at SS (12.4% against 10%); ingress takes the next tile's start beat one cycle after a tile's last (mended in 1.2, see Functional ECO) |
| `dnr_tile4`, four lanes | released (2.0, commit ea60179) | sign-off passes with the record compared (runs 032, 033); own checks 14 of 14; views read back | own clock budget: colour B odd SRAM lead -8.0 ps at FF (0 to 80); setup +18.5 ps, 1.3 ps under the first pass's; ingress as 1.1 (mended in 2.1) |
| `dnr_tile_eco`, ECO on 1.1 | released (1.2, commit 3eda259; record run 038, release run 041) | `SIGNOFF PASS dnr_tile_eco: 31 passed` with the lock and record compared, from a clean clone of 3eda259; own checks 14 of 14 and the 5 spare steps; views read back; timing as 1.1 | 1.1's idle ratio at SS (12.2% against 10%) |
| `dnr_tile4_eco`, ECO on 2.0 | released (2.1, commit 3eda259; record run 039, release run 041) | `SIGNOFF PASS dnr_tile4_eco: 31 passed` with the lock and record compared, from a clean clone of 3eda259; own checks 20 of 21 and the 5 spare steps; views read back; timing as 2.0 | clock budget lead as 2.0 (-8.2 ps at FF); equiv against the ECO's reference netlist |
| `dnr_tile4_metal`, rehearsal | checks of the rehearsal pass on the mended four-lane ECO layout (run 040) | frozen base layers, equiv and rtl at revision 1, LVS, DRC, slack and the goals pass; 0 cells moved, 1 net rerouted; five DRC draws | not a release, and not a whole sign-off run (PARTIAL) |

## Functional ECO

Both released builds answered the ring's ID read with 0xD7E1, so software could not tell a two-lane
tile from a four-lane one, and neither layout held a spare cell. The functional ECO adds the
read-only register BUILD at 0x06 (lanes in [3:0], metal revision in [15:12]; `doc/interface.rst`),
islands of 14 spare cells on a grid of about 21 um (1% of the placed cells), and four revision bits,
each on its own tie cell with an unused tie of the other value beside it, so that a change in metal
alone can raise the revision (`doc/spec.rst`, section Functional ECO).

The ECO also mends pixel ingress (`runs/037_ingress_mend.rst`). In 1.0, 1.1 and 2.0 `in_ready`
stayed high one cycle after a tile's last beat, so with tiles back to back the next tile's start
beat was taken a period early and waited in the block, that tile took settings written while it
waited, and an idle block could stall ingress after a tile's first beat. In the patched RTL the port
decides: `in_ready` falls at the edge that takes the 1,936th beat, and a tile starts at the edge that
takes its start beat, with the settings that the core holds then (`doc/interface.rst`, Pixel
ingress). The bench patch checks `in_ready` from every tile's start beat to its last in every test,
and its test `ingress_start` fails on the released RTL and passes on the mended one. A tile takes one
cycle more back to back, 42,497 and 22,361 cycles.

The ECO is made on the released routed databases: make applies the patches in `eco/` to a copy of
the RTL and bench under the ECO's folder, synthesizes the copy, finds the endpoints whose function
changed (67, in the ring node, the ingress and the sequencer), copies their cones into the routed
block, removes the gates left dead, places the new cells, the
islands and the ties on free sites with every released cell locked, routes incrementally, runs the
released routed repair over every end and puts the released fill back. `rtl/`, `tb/` and the
released flow are unchanged, so `make final` still gives the released final DEFs, `fe70c88ff3a0`
and `ad1fe4805a2a`, which the record runs rebuilt before the ECO.

| target | ECO's target | two lanes, `dnr_tile_eco` (run 038) | four lanes, `dnr_tile4_eco` (run 039) |
|---|---|---|---|
| sign-off | SIGNOFF PASS with the record | 30 passed, from a clean clone of 6633788 (sign-off 86 min) | 30 passed, from a clean clone of b89023f (sign-off 78 min) |
| frozen | ports, pins, pin order, outline, placement of the released final DEF | pass; 1,414 cells added, 91 dead gates removed (listed), 0 moved or resized, 777 nets rerouted | pass; 1,726 cells added, 97 dead gates removed (listed), 0 moved or resized, 980 nets rerouted |
| BUILD and decode faults | bench reads BUILD and every unmapped address; 4 planted faults caught | build_register test passes; faults 4 of 4 | build_register test passes; faults 4 of 4 |
| ingress | no stall from a tile's start beat to its 1,936th, `in_ready` low after it, a tile with the settings at its start beat | checks in every test and `ingress_start` pass (12 failures on the released RTL) | checks in every test and `ingress_start` pass (fails on the released RTL, run 037) |
| throughput | at most 44,000 / 24,000 cycles a tile | 42,497 (1.1: 42,496) | 22,361 (2.0: 22,360) |
| setup at SS | >= 0, within 5 ps of the release | +22.3 ps (1.1: +22.2 ps) | +19.0 ps (2.0: +18.5 ps) |
| hold at FF | >= 0, within 5 ps of the release | +5.1 ps (1.1: +5.1 ps) | +9.1 ps (2.0: +9.2 ps) |
| clock slew, static drop | as released | 37.9 ps, 0.81% (1.1: 37.9 ps, 0.81%) | 43.4 ps, 0.97% (2.0: 43.3 ps, 0.97%) |
| power ratios (own check) | as released | idle 5.5% / 12.2%, quarter 27.4% / 34.3% at TT / SS of 17.38 mW (run 034: 5.6% / 12.5%, 28.0% / 35.0% of 17.01 mW; the bench window now starts a tile period later) | idle 4.2% / 10.0%, quarter 26.1% / 31.7% of 30.19 mW (run 035: 4.3% / 10.2%, 26.7% / 32.4% of 29.47 mW; the bench window now starts a tile period later) |
| spares | about 1%, island within about 35 um of every logic cell | 89 islands, 1,250 cells; farthest logic cell 25.07 um; leakage +0.10% at TT, +0.14% at SS (run 034, the same islands) | 113 islands, 1,586 cells; farthest logic cell 24.40 um; leakage +0.09% at TT, +0.13% at SS (run 035, the same islands) |
| revision ties | each bit its own tie into the read path | pass on synthesis and final netlist; fails on 4 bad copies | pass on the patched synthesis and the final netlist; fails on 4 bad copies |
| own checks | as released, spare cells left out | 14 of 14 and 5 spare steps | 20 of 21 and the 5 spare steps: the clock budget fails on 2.0's listed colour B odd lead (-8.2 ps at FF) |
| views | read back | Liberty within 1.10 ps (SS) and 0.63 ps (FF); the final netlist proved equal to the patched RTL | Liberty within 1.06 ps (SS) and 0.64 ps (FF); the final netlist proved equal to the patched RTL |

![two-lane ECO layout](doc/layout_dnr_tile_eco.png)

The two-lane ECO layout of run 038, `dnr_tile_eco`: the 89 spare islands (magenta, boxed), the
revision ties and the cells that the ECO copied into the ring node (green, south-east); the
four-lane one is `doc/layout_dnr_tile4_eco.png`.

The metal-only rehearsal `dnr_tile4_metal` (run 040, on the layout of run 039) moves revision bit
0 of the four-lane ECO layout from its TIELO to the TIEHI beside it: no cell moved or resized, one
net rerouted (the frozen check counts the tie that now drives the bit as added and the other as
removed). Sign-off's frozen check (base layers: the same cells in the same places, fill too),
equiv and rtl at revision 1, LVS, DRC, slack, bench and the goals pass on it, in two selections of
checks, with setup and hold as on the ECO layout; BUILD then reads 0x1004.

The ECOs are released as 1.2 and 2.1 (see Releases 1.2 and 2.1): release run 041 rebuilt both
layouts from clean clones of commit 3eda259 to the final DEFs of runs 038 and 039 and gave the
figures of the table above. The power pages of the ECO layouts are `doc/power_dnr_tile_eco.rst`
and `doc/power_dnr_tile4_eco.rst`, written from run 041's builds. The further DRC draws that the
ECO review asks for (E4) ran in runs 040 and 042, all clean. On the released ECO layouts (run 042:
sign-off's own draw and seeds 1 to 11 of each, seed 7 at four lanes left out of the count), 77% of
the islands at four lanes and 80% at two, 89% of the ECO's cells at four lanes and all at two lay
in a drawn window; in run 040 the rehearsal's net did too. The rest is listed in run 042. Releases 1.0, 1.1 and 2.0 stay as
they are: `make release-1.0` rebuilds 1.0, and `make final` and `make final CONFIG=dnr_tile4` on main rebuild the
1.1 and 2.0 layouts bit for bit at eight threads.

## Targets and results

Figures of 1.1 are from run 025 (layout of commit b4874bb) unless the row names another run. The
column for 1.0 gives run 015.

| target | specification | 1.1 | 1.0 | run |
|---|---|---|---|---|
| function | bit-exact to the model on every tile | 11 bench runs, 13 tiles, all pass on RTL and on both netlists from every start; coverage 99.4% lines, 99.2% branches | same | sign-off bench, gatesim, coverage |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0%; the three survivors are equivalent (`runs/010_mutants.rst`) | same | sign-off mutants |
| throughput | at most 80,000 / lanes + 4,000 cycles a tile | 42,496 cycles at 2 lanes (limit 44,000) | same | sign-off bench |
| lanes | 2 to 4, nearest 50,000 placed cells | 2 | 2 | `runs/001_first_synthesis.rst` |
| cells | about 50,000 (an estimate); 1.1: at most 130,000 placed | 113,952 synthesized, 128,074 placed | 138,767 placed | sign-off size and placement, `doc/size.rst` |
| outline | 2:1 rectangle, 1.1 equal to 1.0 | die 373.14 x 186.57 um, core 364.50 x 182.25 um; ports, pins and pin order equal to 1.0's | same | sign-off size, frozen |
| setup at SS, 5% OCV, 28 ps | slack >= 0 | +22.2 ps, both modes, all corners | +15.5 ps | sign-off slack |
| hold at SS and FF, 8 ps | slack >= 0 | +5.1 ps at FF (+25.0 ps at SS) | +9.8 ps | sign-off slack |
| clock slew | at most 60 ps | 37.9 ps | 33.7 ps | sign-off clocks |
| starting utilization | 54% | 54.07% (core -0.13% from the formula) | same | own check |
| SLVT share | at most 28% of cells | 6.47% of placed cells | 3.57% | own check |
| flops behind clock gates | at least 90% | 99.48% | 99.48% | own check |
| idle power | at most 15% of full load; 1.1: at most 10% at SS | 5.6% at TT, 12.4% at SS | 6.5%, 13.0% | own check |
| quarter-rate power | at most 40% of full load | 28.0% at TT, 35.0% at SS | 28.8%, 35.1% | own check |
| standard-cell workload power at TT | 1.1: at most 18.4 mW | 17.00 mW | 20.44 mW | own check, `doc/power.rst` |
| static IR drop | within 3% per rail | 0.81% (5.7 mV), estimate | 0.81% (5.7 mV) | sign-off ir |
| DRC | no class beyond a stock block's | 0 (145 of 722 windows, as the command samples) | 0 (145 of 722) | sign-off drc |
| LVS, routing | clean | pass; 0 router violations; global route ends with 5 edges one track over the derated capacity, with free tracks | pass; none over | sign-off lvs, routing |
| scan | 16 chains, full scan | 16 chains shift through (236 to 1,341 flops) | same | own check |
| power (workload, TT) | summary | 59.1 mW, of which 41.8 mW macros (estimate) | 62.6 mW | sign-off power, `doc/power.rst` |

Power and IR-drop figures rest on the abstract SRAM models (a typical-only view, and 4 mW or 2.5 mW
per macro), so they are estimates, as is every timing figure through a macro.

## Release 1.1

Release 1.1 is commit 48025e0, the layout of commit b4874bb with the record of run 025
(`make signoff RECORD=1`, `runs/025_signoff.rst`). The release run, `make signoff RELEASE=1` on a
clean clone of 48025e0 (run 026, `runs/026_release.rst`), gave

    SIGNOFF PASS dnr_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults

with only the idle ratio target below pending. Later commits change documents and run records
only. An earlier release 1.1 candidate, commit e17c03c (runs 022 and 023), also signed off, with
the same pins, but missed the workload power target (18.67 mW); the partition should take
48025e0.
Release 1.0 stays commit 5d9fdda, which `make release-1.0` rebuilds. What changed from 1.0, with
the records that decided each step:

- The scan chains follow the clock network (`flow/scan_order.tcl`): the first stitch groups flops
  by clock gate, which also pulls each gate's flops together for the tree, and after the tree the
  chains are stitched again by leaf (`flow/scan_restitch.tcl`). The 16 chains keep their ports,
  lengths and the `ring_clk` chain. Hold buffers that end at scan inputs fell from 7,164 (and 408 at scan and data inputs) to 399 (and 14)
  (`runs/016_scan_along_clock.rst`).
- The clock tree's leaf buffers are BUFx6f (`runs/018_clock_tree.rst`), and its sink clusters may
  span 60 um, where 20 um split each clock gate's registers into leaves of about five
  (`runs/024_clock_clusters.rst`): 1,087 buffers clock 18.7 registers each, against 2,146 and 9.5
  in run 022, and the clock network draws 5.90 mW in the workload at TT against 9.12 mW in 1.0
  (`make clock-power`).
- Leakage recovery after global route turns SLVT cells into LVT twins and then LVT cells into RVT
  twins where setup keeps 25 ps at SS (`runs/017_leakage_recovery.rst`): 29,476, 90,317 and 8,281
  LVT, RVT and SLVT cells against 50,323, 83,491 and 4,953.
- Setup repair after the tree works on failing paths alone, and the scan enable tree drives about
  41 loads a buffer: 6,010 `rebuffer*` and 667 `remap*` cells against 9,296 and 1,977, and 528 scan
  enable buffers against 1,092 (`runs/019_repair_buffers.rst`); with the tree of run 024 the
  flow ends with 6,010 and 1,195.
- Hold margins follow the measured gap between the flow's hold slack and sign-off's
  (`flow/config.mk`, `make hold-gap`): 6 ps before routing and 10 ps after it on this layout, and
  the SRAM lead delay buffers skip registers on port paths.

Sign-off's frozen check compares the layout with the 1.0 layout, which `make release-1.0` rebuilds
from commit 5d9fdda: ports, pins, pin order and outline are unchanged, so the partition takes the
1.1 views in place of 1.0's. The views are built by `make views` and read back by `make views-check`
as the partition will read them: the LEF's size, pin sides and obstructions with the monitor's
corner left open, the Liberty within 1.09 ps of the routed block at SS and 0.62 ps at FF,
the netlist linked and the SPEF annotating it.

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
the known limits; `doc/power.rst` the power summary with 1.0 against 1.1; `doc/size.rst` the size
by unit and the cells that the flow adds. Figures that rest on the abstract SRAM models (timing
through a macro, power, drop) are estimates.

## Four-lane derivative

`dnr_tile4` is `dnr_tile` with `LANES` at 4: `designs/dnr_tile4.json` defines `DNR_LANES=4` for
the RTL and the locked testbench, and `signoff/dnr_tile4.toml` includes the locked
`signoff/dnr_tile4.limits.toml`. The package's default stays 2, and the two-lane synthesis writes
release 1.1's netlist bit for bit. The RTL changes for four lanes follow the derivative's review
(`doc/design_review.rst`, D1 to D4): egress FIFOs of 4 x `LANES` entries, and the normalizer's
slot budget `NORM_LEAD + 6 x LANES <= 28` checked at elaboration (`make norm-budget-bad` sees it
fail with a lead of 5). The specification's section "Four-lane derivative" (`doc/spec.rst`) gives
the floorplan, the clock budget and the SRAM lead scheme.

![four-lane layout](doc/layout_dnr_tile4.png)

The routed four-lane block `dnr_tile4` of run 032, 396.36 x 198.18 um: the same macro row along the
north edge, four lanes in a row below the normal-depth and colour B banks.

Figures are from run 032 (record run, layout of commit 977006f) unless the row names another run;
release run 033 rebuilt the same layout from a clean clone and gave the same figures.

| target | specification | four lanes | run |
|---|---|---|---|
| function | bit-exact to the model on every tile | 11 bench runs bit-exact on RTL and both netlists; coverage 99.4% lines, 99.2% branches | sign-off bench, gatesim, coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |
| throughput | at most 80,000 / 4 + 4,000 = 24,000 cycles a tile | 22,360 cycles (23,441 with 8-entry FIFOs) | sign-off bench, goals |
| outline, frozen at 64668db | 2:1, die 75,163 to 78,650 um2 | core 387.72 x 193.86 um, die 396.36 x 198.18 um (78,551 um2), 53.94% filled | sign-off size, goals |
| setup at SS, 5% OCV, 28 ps | slack >= 0 | +18.5 ps, both modes, all corners (first pass +19.8 ps) | sign-off slack |
| hold at SS and FF, 8 ps | slack >= 0 | +9.2 ps at FF (first pass +8.7 ps) | sign-off slack |
| clock slew, port skew | at most 60 ps; port registers within 47.15 ps of the mean | 43.3 ps; port registers at -21.8 to +32.0 ps at SS | sign-off clocks, `make port-registers` |
| clock insertion and skew budget | 220 to 540 ps, spread 260 ps at SS | 277.9 to 464.8 ps, spread 186.9 ps | own check clock-budget |
| SRAM leads at FF | 0 to 80 ps | +7.5 to +18.9 ps at seven SRAMs; colour B odd -8.0 ps: FAIL | own check clock-budget, `runs/031_derivative_closure.rst` |
| starting utilization | 54% | core +0.12% from the formula | own check |
| SLVT share | at most 28% of cells | 6.56% of 164,190 placed cells | own check |
| flops behind clock gates | at least 90% | 99.58% | own check |
| idle / quarter-rate power | at most 15% / 40% of full load | 4.3% / 26.7% at TT, 10.2% / 32.4% at SS of 29.46 mW standard cells | own check, `doc/power_dnr_tile4.rst` |
| static IR drop | within 3% per rail | 0.84% VDD, 0.97% VSS (estimate) | sign-off ir |
| DRC, LVS, routing | clean | 0 (160 of 800 windows, as the command samples); pass; 0 router violations, 11 global-route edges one track over the derated capacity with free tracks | sign-off |
| scan | 16 chains, full scan | 16 chains of 236 to 1,699 flops shift through | own check |
| views | GDS, LEF, Liberty SS/FF, netlist, SPEF SS/FF, SDC | `dnr_tile4.*` under `build/dnr_tile4/views/`, read back: Liberty within 1.06 ps (SS) and 0.56 ps (FF) of the routed block | `make views-check CONFIG=dnr_tile4` |

The closure (run 031) put the fixes at their causes: setup repair after the tree runs in steps
toward the period, because the repair changed no cell while the clock missed by more than about 4%
(setup after the tree went from -151.9 to +12.0 ps); a late port register's weak clock gate takes a
stronger master (port skew 66.6 to 30.6 ps); and the routed ECO measures the SRAM leads at FF on the
extracted routes and adds delay cells to early channel registers. The colour B odd SRAM's earliest
channel register is on a port path, and it cannot be delayed to a lead of 0 ps at FF without leaving
sign-off's port window at SS; three attempts left that miss, which stands in `signoff/pending`
(inputs of that SRAM hold by +39.3 ps at FF). The scan enable keeps its fixed root delay, because
the flow's timer drops one mode's constraints when it reads a second.

## Release 2.0

Release 2.0 is commit ea60179: the four-lane layout of commit 977006f with the record of run 032
(`runs/032_derivative_record.rst`), and the two-lane layout of release 1.1. The release run (run
033, `runs/033_release.rst`) was `make signoff RELEASE=1 CONFIG=dnr_tile4` and then `make signoff
RELEASE=1`, each on a clean clone of ea60179 with eight flow threads, and gave

    SIGNOFF PASS dnr_tile4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dnr_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the lock and the record compared for both, and the frozen check against 1.0 for two lanes, in
81 and 62 minutes. Both final DEFs equal those of the record runs (`ad1fe4805a2a` for four lanes,
release 1.1's `fe70c88ff3a0` for two). The own checks passed 14 of 14 for two lanes; for four lanes
the clock budget failed on the colour B odd SRAM lead (-8.0 ps at FF), which stands in
`signoff/pending` with its cause and three attempts, so that `make signoff CONFIG=dnr_tile4` ends
with status 2. The views of both read back. Later commits change documents and run records only.

The partition takes `dnr_tile4.*` from `build/dnr_tile4/views/` (`make views CONFIG=dnr_tile4`):
GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF and the SDC of both modes, as listed for
1.1 below. `doc/integration.rst` says how to choose between the two builds.

## Release 1.0

Release 1.0 is commit 5d9fdda, the layout of run 014. Its release run (run 015,
`runs/015_release.rst`) gave `SIGNOFF PASS dnr_tile: 29 passed` with nothing pending. `make
release-1.0` rebuilds its layout from that commit, bit for bit at eight threads.

## Releases 1.2 and 2.1

Releases 1.2 (`dnr_tile_eco`, two lanes, replacing 1.1) and 2.1 (`dnr_tile4_eco`, four lanes,
replacing 2.0) are commit 3eda259: the ECO layouts of record runs 038 and 039 (`runs/038_eco_two_lanes_mended.rst`,
`runs/039_eco_four_lanes_mended.rst`), whose layout sources commit 3eda259 holds unchanged. The
release run (run 041, `runs/041_release.rst`) was `make signoff RELEASE=1 CONFIG=dnr_tile_eco` and
then `make signoff RELEASE=1 CONFIG=dnr_tile4_eco`, each on a clean clone of 3eda259 with eight flow
threads, and gave

    SIGNOFF PASS dnr_tile_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dnr_tile4_eco: 31 passed; not applicable: antenna, rebuilt, levels

with the lock, the record and the frozen check against the released final DEF compared for both,
in 110 and 142 minutes. Both runs rebuilt the released layouts (`fe70c88ff3a0`, `ad1fe4805a2a`) and
the ECO layouts of the record runs (`9ae3e4a1e1bd`, `b13809cbab63`). The own checks passed 19 of 19
for two lanes; for four lanes the clock budget failed on 2.0's colour B odd SRAM lead (-8.2 ps at
FF), which stands in `signoff/pending` with its cause and three attempts, so that `make signoff
CONFIG=dnr_tile4_eco` ends with status 2. The views of both read back, the revision ties pass and
the final netlists are proved equal to the patched RTL. Release 1.2 keeps 1.1's miss of its own idle
ratio target at SS (12.2% against 10%; the specification's bar of 15% is met). Later commits change
documents, run records, the names of the power pages and the size page's refusal of the ECO
layouts only.

The partition takes `dnr_tile_eco.*` from `build/eco/views/` and `dnr_tile4_eco.*` from
`build/dnr_tile4/eco/views/` (`make views CONFIG=...`); `doc/integration.rst` (Views of 1.2 and 2.1)
lists them.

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
whole sign-off run that passes. Of release 1.1's own targets, the workload power at TT (17.00 mW,
at most 18.4 mW), the placed cells (128,074, at most 130,000), the drop-in (frozen check against
1.0) and every target of the specification but one are met, with setup at SS +22.2 ps against
1.0's +15.5 ps; the one is the Pixel ingress rule that the block never stalls within a tile, which
1.1 and 2.0 break and the ECO mends (open below). The four-lane derivative is released as 2.0
(runs 032 and 033) but not signed off, since its own clock budget fails (open below); its views
are read back and it has its integration, power and size pages. The functional ECO is released
as 1.2, signed off, and 2.1, not signed off for the same clock budget, commit 3eda259 (record runs
038 and 039, release run 041), with its views read back and its power pages.

Open:

- Releases 1.0, 1.1 and 2.0 keep `in_ready` high one cycle after a tile's last beat, so that with
  tiles back to back the next tile's start beat is taken a period early and that tile takes
  settings written while it waits, and an idle block can stall ingress after a tile's first beat.
  The ECO's patches mend it for 1.2 and 2.1 (run 037); the released layouts stay as they are.
- Functional ECO: DRC has checked the released ECO layouts in twelve draws each (run 042), not the
  whole die. At four lanes 26 of 113 islands and 28 of the ECO's cells lay in no drawn window; the
  28 cells lie in two windows of the ring node (column 36, rows 13 and 14), which no draw has held.
  At two lanes 18 of 89 islands did; every ECO cell was drawn. The coverage script cannot place
  window 158 of seed 7 at four lanes (between two tiles by its rule; run 042), so that draw, clean
  too, counts for nothing.
- Functional ECO: the ingress keeps its skid register, now never loaded, because the released scan
  chains run through it.
- Functional ECO, four lanes: sign-off's equiv takes the released synthesis with the patch's cones
  as its reference, because against the fresh synthesis of the patched copy it leaves 53 registers
  of the variance unit undecided, also with four times the time; rtl and `make eco-equivalence`
  (EQUIVALENT) compare the final netlist with the patched RTL (runs 035 and 039).
- Functional ECO: the own clock budget at four lanes fails on the same colour B odd SRAM lead as
  2.0, -8.2 ps at FF in runs 039 and 041 (`dnr_tile4_eco_clock_budget`), and release 1.2 keeps
  1.1's miss of its idle ratio at SS (12.2% in runs 038 and 041, against 1.1's 10%).
- Functional ECO: the size pages (`doc/size.rst`, `doc/size_dnr_tile4.rst`) describe 1.1 and 2.0
  only. Their generator reads a layout as grown from one synthesized netlist, which an ECO layout
  is not (the released layout with copied cones), so `make size-report` refuses the ECO
  configurations. The ECO's cells added and removed stand in the power pages of 1.2 and 2.1, in
  runs 038 and 039 and in sign-off's frozen check.
- Four lanes: the own clock budget fails on one SRAM lead. The colour B odd SRAM leads its earliest
  channel register by -8.0 ps at FF (budget 0 to 80 ps; the seven other leads are +7.5 to +18.9
  ps), because that register is on a port path and cannot be delayed far enough without leaving
  sign-off's port window at SS. Three attempts left it (`runs/031_derivative_closure.rst`); it
  stands in `signoff/pending` as `dnr_tile4_clock_budget`, and the inputs of that SRAM hold by
  +39.3 ps at FF with no hold buffer.
- Four lanes: setup at SS is +18.5 ps, 1.3 ps under the first pass's +19.8 ps (run 029), at the
  same variance path; hold rose from +8.7 to +9.2 ps. A wider leakage-recovery margin did not
  raise setup.
- Four lanes: the scan enable keeps a fixed root delay of four buffers, sized from the first pass's
  shift-mode hold, since the flow's timer drops one mode's constraints when it reads a second, so
  the repair cannot see both modes (shift hold at SE pins +103.4 ps at SS, +76.3 ps at FF).

- Release 1.1's idle ratio at SS is 12.4% against its target of 10% (1.0: 13.0%; the
  specification's bar is 15%). Three attempts missed it (`runs/020_candidates.rst`): at SS the
  idle run is mostly leakage at 100 C of the SLVT and LVT cells that setup needs and of the
  registers, and the part of the clock tree that stays clocked for 88 clock gates and 105 registers
  outside the block gate. The tree of run 024 raised it from 11.9%, since it took 1.40 mW out of
  the workload at SS and 0.09 mW out of the idle run. It stands in `signoff/pending` under its own
  key.
- Hold at FF is +5.1 ps (1.0: +9.8 ps), at the moments SRAMs' inputs. With the larger clusters the
  channel registers are clocked about 8 ps earlier while the SRAM branches are unchanged, so the
  macros lead their first registers by -15.4 to +11.7 ps at FF on sign-off's parasitics (run 022:
  -3.4 to +33.3 ps), and sign-off reads hold at macro inputs up to 8.6 ps under the flow's
  extraction (`runs/025_signoff.rst`). The lead scheme plans on placement parasitics at SS, which
  no longer predict the routed leads; Design review C1 is open again on this point.
- The cell count is 2.6 times the requirements' estimate (128,074 placed against about 50,000).
  Synthesis alone gives 113,952 cells, 61,952 above the plan's unit estimates, and the temporal
  unit is 32,110 above its own, because it handles a pixel a cycle with every operator built for
  each of four taps and five channels (`doc/size.rst`). Full scan swaps each flop for its scan twin
  and adds no cell in synthesis. The flow adds 16,213 and takes out 2,091 cells: the clock tree, hold and repair
  buffers, the scan enable tree and port buffers, counted by kind in `doc/size.rst`. The channel
  registers are part of the buffer controller's synthesized cells.
- DRC runs on the windows that the command samples, not on the whole die. The SRAMs are abstract
  models, so figures through them are estimates.
- Global routing runs near capacity at the central channel mouth (120% of what detailed routing can
  fill in its tightest area) and ends with 5 edges one track over the derated capacity, each with
  free tracks; detailed routing is clean.
- Sign-off's frozen check compares signal pins, not the supply straps; the power grid scripts are
  those of 1.0, and the LEF read-back finds the same straps.
- Five inverters of the routed block drive nothing (four ``rebuffer*`` cells left by repair and one
  synthesized inverter); they were found in the integration read-back and not removed.

## Margin

Setup at SS (+22.2 ps) is limited by register paths, 21.7 ps at the worst on sign-off's parasitics
(`make worst-paths`). Hold at FF (+5.1 ps) is limited by the moments SRAMs' inputs (see Open);
the routed repair's margin of 10 ps is the worst gap between the flow's hold slack and sign-off's
plus 1 ps, as `make hold-gap` measures it on this layout (`runs/025_signoff.rst`). The data-path
hold buffers (5,243 by where their chains end) are the largest kind the flow adds; in run 022,
3,514 of 5,664 ended at the ingress capture registers, whose data come from the ports with budgets
counted from the mean clock arrival: useful skew there, or an earlier branch of the tree for those registers, would take
cells and power out next.

## Use

    make ci           # the test command (.ci/run): model checks and the normalizer budget's bad
                      # input, then for both configurations side by side sign-off lock, design,
                      # bench, mutants and coverage, the flow through placement, equivalence,
                      # early sign-off and the floorplan checks
    CONFIG=dnr_tile4  # on any target below: the four-lane derivative, under build/dnr_tile4/
    make              # both configurations to GDS
    make place        # synthesis, floorplan, scan and placement under build/flow/
    make signoff      # a clean build to GDS and the views, the whole sign-off, the own checks and
                      # the read-back of the views (RECORD=1 renews runs/signoff.csv, RELEASE=1
                      # holds the run to the release bars, SIGNOFF_JOBS sets the cores)
    make views        # GDS, LEF, Liberty, netlist, SPEF and SDC under build/views/ (dnr_tile4.* under
                      # build/dnr_tile4/views/ for the derivative)
    make port-registers macro-clocks  # port register arrivals and SRAM leads on the routed block
    make interface-timing  # tile timing at the ports from the bench's workload test
    make own-checks   # the project's own checks on the last layout
    make clock-budget # the derivative's clock budget check alone
    make power-summary  # doc/power.rst from the own power check's activity and the last
                        # sign-off run on the same layout (POWER_SIGNOFF names another run)
    make release-1.0  # the 1.0 layout, rebuilt from commit 5d9fdda, start of the frozen check
    CONFIG=dnr_tile_eco, dnr_tile4_eco, dnr_tile4_metal  # the functional ECOs on the released
                      # layouts and the metal-only rehearsal, under build/eco/, build/dnr_tile4/eco/
                      # and build/dnr_tile4/metal/
    make eco          # the patched copy (eco/), its synthesis and the ECO on the released database
    make eco-reference eco-equivalence  # the ECO's equiv reference, and its proof against the RTL
    make revision-ties spare-report drc-coverage  # the ECO's own checks (with -bad targets)
    make layout-figures clock-power size-report hold-gap  # figures of the run records

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions
and the steps each one runs. OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Yosys and KLayout come
with the machine. `build/` is made by the first command and never committed.

## Layout

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, power summary, design review, pictures |
| `model/` | reference model, tile generator and the model's checks |
| `designs/` | design description of each configuration (`dnr_tile`, `dnr_tile4` and the ECOs) |
| `eco/` | the functional ECO's patches to the RTL and the bench |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, macro models, harnesses of the own checks |
| `tests/cases/` | generated tiles with expected outputs, and bad inputs for the checks |
| `constraints/` | SDC for functional and scan shift modes |
| `flow/` | floorplan, macros, pins, power grid, scan, clock, routing, ECO and view scripts |
| `tools/` | synthesis script and tool commands |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table (`runs.csv`) and records |
| `scripts/` | CI, the project's own checks, the read-back of the views and the figures of the records |
