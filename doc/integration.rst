=================
Integration notes
=================

``dnr_tile`` is placed 24 times in a render partition at four lanes (36 at two). Each copy is a hard
block with its own GDS, LEF, Liberty, netlist and SPEF, built by ``make views`` from this checkout
and read back by ``make views-check`` the way the partition reads them. These notes give what the
partition owner needs to place, connect, clock and time the block.

Release 1.1 is a drop-in for release 1.0 (commit 5d9fdda). Its RTL, outline, pins and pin order
are those of 1.0, and only the layout inside the outline was redone to save power and cells.
Sign-off checks this with its frozen check against the 1.0 layout, which make rebuilds from commit
5d9fdda, and in run 025 it found no change to the ports, pins, pin order or outline.

Unless a line says otherwise, every figure here was measured on the layout of release 1.1 (commit
b4874bb, released as 48025e0), which run 025 signed off, and its views were read back in the same
run. Run 011 first
read back the views of an earlier layout (commit 7f025be).

Views
=====

=========================  ============  ===============================================================
file                       corner        use
=========================  ============  ===============================================================
``dnr_tile.gds``           any           layout for the partition's GDS merge, DRC and LVS
``dnr_tile.lef``           any           abstract for placement and routing of the partition
``dnr_tile_slow.lib``      SS, 100 C     timing model for setup and hold at the slow corner
``dnr_tile_fast.lib``      FF            timing model for hold at the fast corner
``dnr_tile.v``             any           routed netlist for flat timing, gate-level simulation and LVS
``dnr_tile_slow.spef``     SS            parasitics of the routed netlist at the slow corner
``dnr_tile_fast.spef``     FF            parasitics of the routed netlist at the fast corner
``dnr_tile_func.sdc``      SS and FF     the block's functional constraints, from which the views are written
``dnr_tile_shift.sdc``     SS and FF     the block's scan shift constraints
=========================  ============  ===============================================================

The Liberty views model functional mode only. Each was written in a session of its own at its corner,
from the functional constraints without their ``set_driving_cell`` lines, with propagated clocks and
a zero source latency, so each arc holds the block's own clock tree.

The constraint arcs (setup and hold at the inputs) already hold the block's 5% OCV derate, while the
delay arcs (clock to output) are nominal. Timed with the partition's own 5% cell derate, which scales
delay arcs and leaves constraint arcs alone, the views give the routed block's figures. The
read-back compares a few ingress and egress ports this way, with zero slew at the pins and no
external load, and the two agree within 1.09 ps at SS and 0.62 ps at FF. The ranges below are
those of the ports that it reads, in run 025:

==================  ============================  ============================
figure              SS (slow view)                FF (fast view)
==================  ============================  ============================
input setup         -102.7 to +19.8 ps            -89.4 to -25.4 ps
input hold          164.2 to 263.5 ps             106.9 to 168.8 ps
clock to output     471.3 (early) to 697.6 ps     269.3 (early) to 391.0 ps
==================  ============================  ============================

Setup and hold count from the edge at the ``clk`` pin. The hold figures are large because the inputs
reach their capture registers in about 160 ps while ``clk`` takes about 380 ps to reach them. The
partition meets them by clocking the block as the next section says, not by delaying data.

The netlist links with the kit's Liberty and LEF libraries without a missing cell. Of its 300,718
instances, 21 kinds of fill and decap cells are described by the LEF alone (the tap cells are left
out), so a timer that reads no LEF gets them as empty boxes. Each SPEF annotates every driver of
the netlist except 93 whose nets have no load (16 tie cells, 72 unused SRAM read-data bits and
five inverters left without a load).
ASAP7 has one set of extraction rules, so the slow and fast SPEF hold the same parasitics.

Clocks and insertion delay
==========================

``clk`` is the partition's 1.06 GHz render clock and ``ring_clk`` the 100 MHz ring clock,
asynchronous to ``clk``. The block's port budgets count from the mean arrival of each clock at its
registers, so the partition balances its own registers that talk to the block against that mean,
not against the clock pin.

The arrival at each register and macro clock pin is nominal (no OCV derate), from a zero source
latency and zero slew at the clock pin, with the corner's SPEF (TT takes the slow one). Each corner
was timed in a session of its own (``make clock-insertion``).

============  ======  ===========  =====  ========  ========  ========
clock         corner  sinks        count  min (ps)  mean      max
============  ======  ===========  =====  ========  ========  ========
``clk``       SS      registers    20106  325.8     359.3     456.8
``clk``       SS      SRAMs        8      278.3     299.9     319.8
``clk``       TT      registers    20106  245.3     266.6     335.5
``clk``       TT      SRAMs        8      207.2     225.0     241.5
``clk``       FF      registers    20106  199.1     214.6     269.0
``clk``       FF      SRAMs        8      167.1     182.9     197.4
``ring_clk``  SS      registers    236    125.9     129.8     132.7
``ring_clk``  TT      registers    236    93.6      95.0      96.5
``ring_clk``  FF      registers    236    73.6      75.5      77.9
============  ======  ===========  =====  ========  ========  ========

The SRAMs are clocked on their own branch, about 60 ps ahead of the register mean at SS, and
channel registers that the tree clocks early get a delay buffer, so that the macro inputs meet hold
with few hold buffers (Design review, finding C1). Registers on port paths are left out of this,
since sign-off holds every port register within 5% of the period of the mean arrival. Hold repair
may then pad a macro input that such a register drives. In run 025 the channel registers of the
moments SRAMs are clocked up to 15 ps before their macro at FF, three hold buffers end at inputs of
the moments odd SRAM, and sign-off's worst hold at FF (+5.1 ps) is one of its inputs.

Connections
===========

The pixel ingress comes from the adjacent fetch unit with 425 ps of input delay, and both egress
streams allow 375 ps of output delay, each counted from the mean arrival above. The ring ports
have 5 ns budgets on ``ring_clk``. The ring is daisy-chained, so ``ring_tx_*`` of one tile drives
``ring_rx_*`` of the next, and the host addresses the n-th tile downstream with hop count n - 1
(Interface specification, section Register ring).

``rst_n`` and ``ring_rst_n`` are active low and may be driven asynchronously, since each passes a
two-flop synchronizer in its own domain. Each must be held low for at least the length that the
Interface specification gives under Resets, Minimum lengths. At the nominal clocks that is 48 ns for
``rst_n`` and 50 ns for ``ring_rst_n``.

Scan
====

``scan_en`` is held at 0 in functional mode. In scan shift it is 1, and the tester drives both clock
pins from one 100 MHz shift clock, in phase, so the chains shift on its rising edges with 5 ns port
budgets. Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the ``clk``
flops and chain 15 the ``ring_clk`` flops, so no chain crosses the domains. ASAP7's scan flop has
only an inverting output, so a chain with an odd number of inversions gives out the complement of
what was shifted in. The chain tracer of the scan shift check gives:

=======  ========  =====  ===========
chain    clock     flops  output
=======  ========  =====  ===========
0        clk       1341   inverted
1        clk       1340   true
2        clk       1340   true
3        clk       1340   true
4        clk       1340   true
5        clk       1340   true
6        clk       1340   true
7        clk       1341   inverted
8        clk       1341   inverted
9        clk       1340   true
10       clk       1341   inverted
11       clk       1341   inverted
12       clk       1341   inverted
13       clk       1340   true
14       clk       1340   true
15       ring_clk  236    true
=======  ========  =====  ===========

The check's own shift simulation passes every chain of the routed netlist (run 025).

Physical
========

The outline is a 2:1 rectangle. Ingress pins are on the west edge below the SRAM row, egress pins on
the east edge above the south-east keep-out, ring pins on the north edge east of the SRAM row, and
clocks, resets and scan on the south edge west of the keep-out (dnr_tile specification, section
Floorplan). The read-back holds each pin of the LEF to that side. Signal pins are on M4 and M6 at the
west and east edges and on M5 at the north and south edges. Signals use M1 to M7, and the LEF
obstructs M1 to M9 over the whole outline, but for M1 to M5 over the keep-out (below).

.. include:: integration_pins.inc

The strap table gives the first strap's centre from the die's south-west corner, and in brackets
from the core's, which is where the grid script sets its offsets. Only the M9 straps are pins in
the LEF, so the partition joins the block on M9, most simply with its own M9 straps laid over the
block's at the same 16 um pitch and 1.6 um width (VSS and VDD centres 3.2 um apart). The block's M8
straps lie under its obstruction, so the partition's M8 straps stop at the block's edge.

The 25 x 25 um south-east corner holds no cell of the block and no shape on M1 to M5, for the
process and voltage monitor that every render partition places there; only the block's power straps
on M6 to M9 cross it (a read of the routed GDS over the corner). The LEF leaves the corner free of
obstruction on M1 to M5 and on the threshold-voltage implant layers, so that the partition can place
the monitor there without editing the view; M6 to M9 stay obstructed over it. The read-back checks
that the corner is open on M1 to M5 and that everything else is covered, and fails on the abstract
as the layout tool writes it, which obstructs the corner too.

Power
=====

The block's power on the routed netlist, for the idle, quarter-rate and sustained workload runs at
TT and SS, with the standard-cell ratios, the power of each unit and the static drop on each rail,
is given in `Power summary <power.rst>`_. Figures that include the SRAMs rest on their abstract
models and are estimates there. The partition's grid feeds the block over its M9 straps, so the
block's drop adds to the partition's own and takes a share of its budget.

Known limits
============

* The SRAMs are the kit's abstract fakeram models. Their timing is a typical-only view, derated by
  10% inside the block, and their power for IR analysis is taken as 4 mW per 256x256 and 2.5 mW per
  256x128. Every timing figure through a macro, the power figures and the drop are therefore
  estimates.
* Sign-off's DRC runs the deck on a sample of the die's windows (145 of 722 in run 025), so the
  other windows were not checked. It also leaves out 13 rule classes that stock blocks break too
  (72,448 markers in run 025).
* The equivalence step of CI proves the netlist after global placement equal to the RTL at all
  2,114 compare points (run 011). The proof holds ``scan_en`` at 0, leaves glitches on clocks and
  resets unchecked, takes each clock gate as the enable of its flops and compares the eight SRAMs
  at their pins. Sign-off proves the final netlist equal to the synthesized one, but its check of
  the final netlist against the RTL rests 1,409 of 63,092 compare points on 20,000 random cycles
  where the proof is incomplete (run 025). Those points are tested, not proven.
* The block has 128,074 placed cells against the requirements' estimate of about 50,000. The first
  synthesis found the temporal unit three times and each lane 2.5 times the plan's size, because
  every pipeline stage carries the fields it still needs and the exact tests, reciprocals and
  multipliers are full width. Two lanes came nearest the estimate (run 001). Scan, the clock tree,
  hold buffers and repair then took the 113,952 synthesized cells to 128,074 placed (run 025).
* Only functional mode has Liberty views. Scan shift is timed by sign-off on the block, and the
  partition times it from the shift constraints and the netlist with its SPEF.
* Hold at FF is tightest at the moments odd SRAM's write data inputs (+5.1 ps in run 025, 8 ps of
  uncertainty included), whose channel registers the tree now clocks before the macro. The routed
  hold repair pads every end under 10 ps of slack on the flow's own extraction, but sign-off reads
  up to 8.6 ps less at macro inputs. ``make worst-paths`` on sign-off's parasitics gives +5.7 to
  +7.3 ps at five inputs of that macro, then +7.6 ps and +10.0 ps and up at scan inputs.
