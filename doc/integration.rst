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

The four-lane derivative, ``dnr_tile4``, is described in its own section, Four-lane derivative,
which also compares the two builds for a partition. Its figures come from its record run (run 032)
unless a line says otherwise.

Releases 1.2 and 2.1 are 1.1 and 2.0 with a build register, spare cells and a metal revision added
by a functional ECO. The last section, Releases 1.2 and 2.1, gives what they change for the
partition.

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
what was shifted in.

Capture pulses one clock pin at a time. The tester pulses ``ring_clk`` alone and ``clk`` alone, in
separate capture cycles with ``scan_en`` low, and the pattern generator must model that order. Both
pins pulsed together do not work, because the ring tree is much shorter than the core tree, so the
ring flops change before the core flops that take their data are clocked. Those are the first stages
of the three synchronizers into the core and the 44 settings register bits, and the shift
constraints make their hold checks from ``ring_clk`` false on this procedure. A tester that must pulse
both pins in one cycle has to mask those 47 flops in capture.

The chain tracer of the scan shift check gives, for 1.1 and for the layout of
the derivative's record run 032 (the same lengths and outputs as on run 029's layout):

=======  ========  ==========  ===========  ==============  ================
chain    clock     1.1 flops   1.1 output   ``dnr_tile4``   ``dnr_tile4``
                                            flops           output
=======  ========  ==========  ===========  ==============  ================
0        clk       1341        inverted     1699            inverted
1        clk       1340        true         1699            inverted
2        clk       1340        true         1699            inverted
3        clk       1340        true         1699            inverted
4        clk       1340        true         1699            inverted
5        clk       1340        true         1699            inverted
6        clk       1340        true         1699            inverted
7        clk       1341        inverted     1699            inverted
8        clk       1341        inverted     1698            true
9        clk       1340        true         1699            inverted
10       clk       1341        inverted     1699            inverted
11       clk       1341        inverted     1699            inverted
12       clk       1341        inverted     1699            inverted
13       clk       1340        true         1698            true
14       clk       1340        true         1699            inverted
15       ring_clk  236         true         236             true
=======  ========  ==========  ===========  ==============  ================

The check's own shift simulation passes every chain of the routed netlist (run 025 for 1.1, runs 029
and 032 for the derivative). The derivative's chain lengths and outputs can change with a new
layout, since the chains are stitched again after the clock tree.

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

Four-lane derivative
====================

``dnr_tile4`` is the block with four filter lanes. It has the same RTL, function, ports, clocks,
modes and constraints as 1.1, laid out on its own larger outline, and it is again the cell
``dnr_tile``. It is released as 2.0, commit ea60179. Its record run (run 032, layout of commit
977006f) gave ``SIGNOFF PASS dnr_tile4: 28 passed``, and the release run from a clean clone (run
033) rebuilt the same layout and gave ``SIGNOFF PASS dnr_tile4: 29 passed`` with the record
compared.
``make views CONFIG=dnr_tile4`` writes its views as ``dnr_tile4.gds``, ``dnr_tile4.lef``,
``dnr_tile4_slow.lib``, ``dnr_tile4_fast.lib``, ``dnr_tile4.v``, ``dnr_tile4_slow.spef``,
``dnr_tile4_fast.spef``, ``dnr_tile4_func.sdc`` and ``dnr_tile4_shift.sdc``, with the cell inside
still named ``dnr_tile``, and ``make views-check CONFIG=dnr_tile4`` reads them back as for 1.1.
Every figure of this section comes from run 032 unless a line says otherwise.

Choosing a build
----------------

A render partition at 2560 x 1440 and 60 frames a second must filter 864,000 tiles a second. Either
build can do that, with 36 two-lane blocks or 24 four-lane ones. The cycles come from the
testbench's ``workload`` test, and the rates assume 1.06 GHz. The energy of a tile is the power of
the sustained workload at TT times the tile period (power summaries, run 025 for 1.1 and run 032 for
the derivative), so it is an estimate.

======================================  =======================  =======================
figure                                  36 x ``dnr_tile`` (1.1)  24 x ``dnr_tile4``
======================================  =======================  =======================
cycles a tile (limit)                   42,496 (44,000)          22,360 (24,000)
tiles a second per block                24,944                   47,406
margin at the measured cycles           3.9%                     31.7%
margin with every block at its limit    0.4%                     22.7%
die area of the blocks                  2.506 mm2                1.885 mm2
SRAM macros                             288                      192
energy a tile, TT (estimate)            1,197 nJ                 891 nJ
standard-cell energy a tile, TT         681 nJ                   621 nJ
stage                                   released 1.1 (run 026)   released 2.0 (run 033)
======================================  =======================  =======================

The four-lane build takes a third fewer blocks and macros and a quarter less area, keeps a useful
margin even with every block at its cycle limit, and spends less energy on a tile. The two-lane
build leaves almost no margin at its limit. Both are released. The two-lane build is signed off
(1.1 and 1.2); the four-lane build (2.0 and 2.1) is not, since the project's own clock budget fails
on the colour B odd SRAM lead (Known limits of the derivative). The two builds share
the cell name and the port list but differ in outline and pin positions, so a partition's
floorplan is made for one of them.

Outline and pins
----------------

The outline follows the rule of 1.1 and is frozen with the derivative's RTL (dnr_tile
specification, section Four-lane derivative).

======  ===============================  ===============================
figure  1.1                              ``dnr_tile4``
======  ===============================  ===============================
die     373.14 x 186.57 um (69,617 um2)  396.36 x 198.18 um (78,551 um2)
core    364.50 x 182.25 um (66,430 um2)  387.72 x 193.86 um (75,163 um2)
======  ===============================  ===============================

Both leave 4.32 um to the west and east edges and 2.16 um to the south and north edges between core
and die. The 901 signal pins keep the names, order, edges and layers of 1.1. Each pin's centre is
scaled along its edge by the ratio of the edge lengths, 1.0622 on every edge since both outlines are
2:1, and then moved to the nearest free track of its layer. Pins of the east and north edges sit on
the new edges. The read-back of the derivative's LEF writes its pin table, as for 1.1:

.. include:: integration_pins_dnr_tile4.inc

The power grid has the layers, widths, pitches and offsets of 1.1, so the straps start at the same
places, and the longer edges add one M8 strap of VDD and one M9 strap of each net. The read-back
of the LEF (run 032) finds:

=====  ======  ==========  ======  ==========  ==========  ===========================
layer  net     direction   straps  width (um)  pitch (um)  first centre (um)
=====  ======  ==========  ======  ==========  ==========  ===========================
M8     VDD     horizontal      12       1.600      16.200  10.965 (8.805 in the core)
M8     VSS     horizontal      12       1.600      16.200  5.565 (3.405 in the core)
M9     VDD     vertical        24       1.600      16.000  11.520 (7.200 in the core)
M9     VSS     vertical        24       1.600      16.000  8.320 (4.000 in the core)
=====  ======  ==========  ======  ==========  ==========  ===========================

Sign-off supplies the block over its 24 M9 shapes of each net, and the partition joins it on M9 as
it joins 1.1. The 25 x 25 um south-east corner is kept free for the process and voltage monitor by
the same floorplan rules, and the read-back of the LEF finds no obstruction on M1 to M5 over it
(run 032).

Clocks and connections
----------------------

The connections, port budgets, reset lengths and scan shift timing are those of 1.1 (Connections
and Scan above), because both builds use the same constraints. The budgets count from the mean
clock arrival at the registers. ``make clock-insertion CONFIG=dnr_tile4`` gives the insertion
delay by sink in nominal delays from a zero source latency, each corner in a session of its own:

============  ======  =========  ======  ========  =========  ========
clock         corner  sinks      count   min (ps)  mean (ps)  max (ps)
============  ======  =========  ======  ========  =========  ========
``clk``       SS      registers  25,483  331.1     361.0      464.8
``clk``       SS      SRAMs      8       277.9     305.3      318.5
``clk``       TT      registers  25,483  246.1     265.8      335.2
``clk``       TT      SRAMs      8       207.1     229.0      239.8
``clk``       FF      registers  25,483  198.1     212.5      263.7
``clk``       FF      SRAMs      8       167.2     185.9      195.3
``ring_clk``  SS      registers  236     196.7     207.2      211.8
``ring_clk``  TT      registers  236     151.3     156.6      159.9
``ring_clk``  FF      registers  236     125.3     127.8      130.5
============  ======  =========  ======  ========  =========  ========

``ring_clk`` arrives about 75 ps later than in 1.1 at SS (Clocks and insertion delay), since the
ring node now sits under the ring pins at the east end of the macro row, far from the ``ring_clk``
pin on the south edge. The 5 ns ring budgets leave ample room for that. The spread over the
registers and SRAMs of ``clk`` at SS is 186.9 ps, inside the budget of 260 ps that the
specification sets for the derivative. Every register on a port path lies within 32.0 ps of
the mean at SS and 14.9 ps at FF, where sign-off allows 47.15 ps.

The Liberty views match the routed block at the ports within 1.06 ps at SS and 0.56 ps at FF
(``make views-check``). Sign-off timed the routed block with the budgets of 1.1 in both modes at
every corner, with setup +18.5 ps at SS and hold +9.2 ps at FF as the worst slacks.

Known limits of the derivative
------------------------------

* Seven SRAMs lead their channel registers by +7.5 to +18.9 ps at FF on sign-off's parasitics, within
  the specification's 0 to 80 ps. The colour B odd SRAM leads by -8.0 ps, because its earliest
  channel register is on a port path and may not move further from the mean arrival. Its inputs
  hold by +39.3 ps at FF without a hold buffer. The project's own clock budget check fails on
  this lead, and the miss is listed as pending.
* Sign-off's DRC runs on the windows that the command samples, not on the whole die, and leaves out
  the rule classes that stock blocks break too.
* The block has 164,190 placed cells, from 145,966 synthesized (`size_dnr_tile4.rst <size_dnr_tile4.rst>`_).
* The SRAMs are the same abstract models as in 1.1, so timing through a macro, power and drop are
  estimates here too.

The derivative draws 29.46 mW of standard-cell power in the sustained workload at TT,
against 17.00 mW for 1.1. Sign-off puts the workload at 71.4 mW (estimate) with the SRAM
allowance for IR analysis, and the static drop at 0.84% on VDD and 0.97% on VSS (estimates). The power summary of the
four-lane derivative (`power_dnr_tile4.rst <power_dnr_tile4.rst>`_) gives the three runs.

Releases 1.2 and 2.1
====================

Releases 1.2 (two lanes) and 2.1 (four lanes) are the layouts of 1.1 and 2.0 with four changes,
made as a functional ECO on the released routed databases (dnr_tile specification, section
Functional ECO). The ring node gains the read-only register BUILD, islands of spare cells are spread
over the standard-cell area, and four tie cells set a metal revision that a later change in metal
alone can raise. Pixel ingress is mended so that the port decides where a tile starts and ends
(Interface specification, Pixel ingress).

In 1.0, 1.1 and 2.0 ``in_ready`` falls one edge after a tile's last beat is taken. With tiles back
to back the next tile's start beat is then taken a period early and waits in the block, and that
tile takes settings written while it waits. After a bubble or a settings write just as ingress
opens, an idle block can also stall ingress after a tile's first beat. In 1.2 and 2.1 ``in_ready``
falls at the edge that takes the last beat, a tile starts at the edge that takes its start beat,
with the settings that the core holds then, and ingress never stalls inside a tile. Tiles back to
back take one cycle more, 42,497 and 22,361 cycles a period.

The datapath, pins, clocks and constraints do not change, so the rest of these notes holds for 1.2
and 2.1 where this section says nothing else. The figures of this section come from the ECO layouts
of the record runs 038 (two lanes) and 039 (four lanes), which the release run 041 rebuilt from
commit 3eda259 to the same final DEFs with the same figures. The sign-off command passed on both;
1.2 is signed off, and 2.1 is not, since the four-lane clock budget still fails on the colour B odd
SRAM lead (-8.2 ps at FF, Known limits of the derivative). The power of each is in
its power page (`power_dnr_tile_eco.rst <power_dnr_tile_eco.rst>`_ and
`power_dnr_tile4_eco.rst <power_dnr_tile4_eco.rst>`_).

Views of 1.2 and 2.1
--------------------

=======  =================  =====  ========  ====================  =============================================
release  configuration      lanes  replaces  commit                views
=======  =================  =====  ========  ====================  =============================================
1.2      ``dnr_tile_eco``   2      1.1       3eda259               ``build/eco/views/dnr_tile_eco.*``
2.1      ``dnr_tile4_eco``  4      2.0       3eda259               ``build/dnr_tile4/eco/views/dnr_tile4_eco.*``
=======  =================  =====  ========  ====================  =============================================

``make views CONFIG=dnr_tile_eco`` writes the nine files of the Views table under the
configuration's name (``dnr_tile_eco.gds``, ``dnr_tile_eco.lef``, ``dnr_tile_eco.v``,
``dnr_tile_eco_slow.lib``, ``dnr_tile_eco_fast.lib``, ``dnr_tile_eco_slow.spef``,
``dnr_tile_eco_fast.spef``, ``dnr_tile_eco_func.sdc`` and ``dnr_tile_eco_shift.sdc``), and ``make
views-check CONFIG=dnr_tile_eco`` reads them back as for 1.1. With ``CONFIG=dnr_tile4_eco`` the same
targets write and read ``dnr_tile4_eco.*`` for 2.1. Make rebuilds the released layout first if it is
missing and then makes the ECO on it. The cell in the views is still ``dnr_tile``, and the two SDC
files are copies of the released constraints.

The views drop in for those of 1.1 and 2.0. Sign-off's frozen check compares each ECO layout with
the released final DEF (``fe70c88ff3a0`` for 1.1, ``ad1fe4805a2a`` for 2.0) and requires the same
ports, pins, pin order and outline, with every released cell in its place. Only the gates that the
ECO leaves dead in the ring node, the ingress and the sequencer and removes (91 at two lanes, 97 at
four) are exempt, and the check lists them. The pin tables of 1.1 (Physical) and of the derivative (Outline and pins) therefore hold
for 1.2 and 2.1, and the partition keeps its floorplan and routing. The ECO changes cells and signal
wires only, so the power grid and the monitor's corner are those of the release too.

The new cells take free sites, and the router moves some neighbouring wires and clock trunks, so the
timing can differ from that of 1.1 and 2.0 by a few ps. Sign-off of the ECO requires setup and hold
of at least 0 in both modes at every corner, with the worst slacks within 5 ps of the released
figures. The partition must time the block with the new Liberty and SPEF rather than with those of
the release it replaces.

Telling builds apart
--------------------

The ring node of 1.2 and 2.1 answers at 0x06 with BUILD, which holds the lane count in bits [3:0] and
the metal revision in bits [15:12] (Interface specification, section BUILD). It reads 0x0002 in
release 1.2 and 0x0004 in 2.1. Releases 1.0, 1.1 and 2.0 leave 0x06 unmapped, so it reads 0 there.

Software reads BUILD of a node like any other register. A value of 0 means a block from before
BUILD, whose lane count the ring cannot give, and any other value gives the lane count and so the
cycles a tile (Choosing a build). The value is wired into the layout, so no reset or setting changes
it. A write to 0x06 is ignored and sets no change flag.

Spare cells
-----------

Both layouts hold islands of 14 RVT cells, with the same mix in every island:

=========  ===========  ===================  ===================
cell       an island    1.2 (89 islands)     2.1 (113 islands)
=========  ===========  ===================  ===================
INVx2      2            178                  226
BUFx2      2            178                  226
NAND2x1    2            178                  226
NOR2x1     2            178                  226
AOI22x1    1            89                   113
OAI22x1    1            89                   113
XOR2x1     1            89                   113
SDFHx1     1            89                   113
TIEHIx1    1            93                   117
TIELOx1    1            89                   113
total      14           1,250                1,586
=========  ===========  ===================  ===================

The TIEHI counts include the four revision spares (Metal revision below). Each island stands on two
adjacent rows. Its TIELO drives the island's tie net ``spare_<island>_tie0``, which holds all inputs
of the other cells low. That includes the clock, data, scan input and scan enable of the flop, which
is therefore off the clock tree and on no scan chain. The other outputs, the TIEHI's among them, are
left open, so a change can take a constant 1 from the TIEHI. The spares are named
``spare_<island>_<type>_<n>``, with the island's number from the maps below, a short type (``inv``,
``buf``, ``nand2``, ``nor2``, ``aoi22``, ``oai22``, ``xor2``, ``sdfh``, ``tiehi`` or ``tielo``) and
a count from 1, for example ``spare_042_nand2_2``.

The partition sees the spares in the netlist like any other cell, and a timer reports the spare
flops as registers without a clock. The ECO itself adds no flop, so the chains hold the flops of the
Scan table.

The islands lie on a grid over the core, one near the centre of each box whose free row area is at
least a quarter of the box. Boxes that the SRAMs, their halos or the south-east keep-out cover take
none, so in the macro row only the channels between the SRAMs hold islands.

===============================================  ================  ================
figure                                           1.2               2.1
===============================================  ================  ================
grid, columns x lines                            18 x 8            18 x 9
grid box                                         20.25 x 22.78 um  21.54 x 21.54 um
largest distance from a logic cell to an island  25.07 um          24.40 um
largest move of a spare from its island's spot   4.27 um           19.49 um
===============================================  ================  ================

The distance runs from the centre of each placed logic cell to the centre of its nearest island,
well inside the specification's bound of about 35 um. Among dense logic at four lanes the legalizer
spread some islands, which the last line shows, so the DEF is the reference for where a spare is.

The maps give the island in each box, north line first, with the height of each line's centre above
the die's south edge. Columns run west to east from the core's west edge, 4.32 um in from the
die's. For 1.2:

::

    line   y (um)  islands
       7  173.02    . 081 082   .   . 083   .   .   . 084 085   .   .   . 086 087   . 088
       6  150.24    . 073 074   .   . 075   .   .   . 076 077   .   .   . 078 079   . 080
       5  127.46    . 065 066   .   . 067   .   .   . 068 069   .   .   . 070 071   . 072
       4  104.68    . 059   .   .   . 060   .   .   .   . 061   .   .   . 062 063   . 064
       3   81.89    .   .   . 053   .   .   . 054 055   .   .   . 056 057   .   .   . 058
       2   59.11  035 036 037 038 039 040 041 042 043 044 045 046 047 048 049 050 051 052
       1   36.33  017 018 019 020 021 022 023 024 025 026 027 028 029 030 031 032 033 034
       0   13.55  000 001 002 003 004 005 006 007 008 009 010 011 012 013 014 015 016   .

For 2.1:

::

    line   y (um)  islands
       8  185.25    . 104   .   . 105 106   .   .   . 107 108   .   . 109 110   . 111 112
       7  163.71    . 095   .   . 096 097   .   .   . 098 099   .   . 100 101   . 102 103
       6  142.17    . 086   .   . 087 088   .   .   . 089 090   .   . 091 092   . 093 094
       5  120.63    . 077   .   . 078 079   .   .   . 080 081   .   . 082 083   . 084 085
       4   99.09    .   .   . 071   .   .   . 072   .   .   . 073 074   .   .   . 075 076
       3   77.55  053 054 055 056 057 058 059 060 061 062 063 064 065 066 067 068 069 070
       2   56.01  035 036 037 038 039 040 041 042 043 044 045 046 047 048 049 050 051 052
       1   34.47  017 018 019 020 021 022 023 024 025 026 027 028 029 030 031 032 033 034
       0   12.93  000 001 002 003 004 005 006 007 008 009 010 011 012 013 014 015 016   .

The final DEF of each ECO build (``build/eco/flow/final/dnr_tile.def`` and
``build/dnr_tile4/eco/flow/final/dnr_tile.def``) gives the place of every spare, in nm from the die's
south-west corner. The components named ``spare_*`` are the spares, one line a cell, with the
revision spares among them:

::

    sed -n '/^COMPONENTS/,/^END COMPONENTS/p' build/eco/flow/final/dnr_tile.def | grep -- '- spare_'
    - spare_000_aoi22_1 AOI22x1_ASAP7_75t_R + PLACED ( 15228 12150 ) FS ;
    ...

Metal revision
--------------

Bit i of the revision (BUILD[12 + i], i from 0 to 3) is driven by a separate tie cell,
``u_ring_node.u_revision.g_bit[i].g_tie.u_tie`` (``g_bit\[i\]`` in the DEF), which drives one gate of
the read path and nothing else. Beside it stands the tie of the other value, ``spare_revision_<i>``,
with its output open. Both releases are at revision 0, so each bit is driven by a TIELO with a TIEHI
beside it. Moving a bit's net from one tie to the other is a change in metal alone, and any revision
from 0 to 15 can be set with the cells already in place. ``make revision-ties CONFIG=dnr_tile_eco``
(or ``dnr_tile4_eco``) traces each bit from its tie to the read path, in the synthesized and in
the final netlist.

Metal-only changes
------------------

From 1.2 and 2.1 on, a fix that the spares can carry is made in metal and vias only. The cells, their
places and the fill stay as they are, and only the edited nets are routed again. Each such change
moves one or more revision bits to the other tie, so that the block reads a higher revision, and it
may wire spare gates of the nearest islands into the logic, their inputs taken off the island's tie
net. It is written as an RTL patch with the new revision, so that the equivalence checks prove the
layout against it.

The four-lane rehearsal ``dnr_tile4_metal`` has made one such change before one is needed.
``make eco CONFIG=dnr_tile4_metal`` starts from the final database of ``dnr_tile4_eco`` and moves
the net of bit 0 from its TIELO to ``spare_revision_0``, so BUILD reads 0x1004 (revision 1). Only
that net is routed again. The tie named ``g_bit[0].g_tie.u_tie`` is then left open, so after a
metal change the net shows a bit's value and the instance name does not. Sign-off of the rehearsal
(``signoff/dnr_tile4_metal.toml``) checks:

============  ====================================================================================
check         target
============  ====================================================================================
frozen        against the final DEF of ``dnr_tile4_eco``: ports, pins, pin order, outline and base
              layers kept (the same cells in the same places, fill too), no cell added, removed or
              moved
equivalence   equiv against the patched synthesis and rtl against the patched RTL, both at
              revision 1
LVS, DRC      clean
slack         the derivative's limits in both modes at every corner
============  ====================================================================================

The rehearsal is not released, and its views (``build/dnr_tile4/metal/views/dnr_tile4_metal.*``)
are for trying the hand-off only.

For the partition, a metal-only release brings a new GDS, netlist, SPEF and Liberty, since wires
and perhaps the gates of some paths changed. The LEF and the SDC files stay those of the release
that the change starts from, because the outline, pins and obstructions do not move. The partition
keeps its floorplan and routing and runs its timing, GDS merge, DRC and LVS again with the new
files.
