Full sign-off from a clean build
================================

``make signoff`` at commit 50e7a7f cleaned
the build, ran synthesis through GDS and the hand-off views in about five minutes, and then the
whole sign-off with four cores, both modes and every corner. A first attempt stopped at once,
because the SRAM branch nets had the names of their buffers and the netlist reader refuses a cell
and a net of one name (fixed in 7a39c5f).

The build: 113,952 synthesized cells (774 inferred clock gates), 136,474 placed cells beside the
eight macros, 20,425 um2 of cells, 60% utilization. The clock tree took 3,161 buffers and repair
5,939 hold cells. Global routing ended 18 tracks over the derated capacity with free tracks on
every edge, and the router finished with no marker. On extracted parasitics the flow read setup
+22.6 ps at SS, hold +6.3 ps at FF and +14.9 ps at SS.

Sign-off lines::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input":
            in_data[222], in_data[223], in_data[358], in_data[359], in_data[494] and 9 more
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  crossings    3 of 5 items passed
            fail unlisted/func: 50 crossings with no [[crossing]] entry
            fail unlisted/shift: 52 crossings with no [[crossing]] entry
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    ERROR slack, clocks, electrical, sdc, exceptions, constrained, parasitics, corners
            error run: openroad exited with -11 ... timing/shift/SS/sta.log
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 218.33 % (at most 3), 1.53e+03 mV at u_mem_mom_even.u_macro
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed

Causes and fixes
----------------

The timing checks all stopped on one crash of the sign-off timer in shift mode, inside the
exception matcher (``ExceptionThru::matches``). The shift constraints of 68bb0ae cut the cross
paths of ``scan_en`` with ``set_false_path -through [get_nets scan_en]``. Commit dc71131 gives
``scan_en`` one delay against the core clock and bounds its path into the ring flops by one shift
period from the port. The stock timer then runs that mode on the routed DEF and reads 4,477 ps of
slack on those paths. An earlier run of the timing checks alone (commit dd383b1 with 117,144
cells, run 005) had passed the functional mode at SS, TT and FF.

The VDD drop came from the power grid. M8 runs parallel to M6 at a 16 um pitch against M6's
5.4 um, so most M8 VDD straps lay over an M6 strap of VSS and pdngen left out their stacked vias
from M5: the DEF held 4 VDD via stacks against 740 for VSS, and the drop on VSS was 0.72%.
Commit 3fb4113 sets M8 at a 16.2 um pitch with each strap in the gap between two M6 pairs (744 VDD
stacks), and 5a2c6f6 caps those stacks at six rows, because their 1.6 um M6 pads broke the deck's
640 nm M6 width (M6.W.2) in the first DRC windows.

Structure and crossings need entries in the sign-off configuration: the 14 reserved ingress bits
(two in each history tap's normal-depth field and the six above the tile-start bit) under
``[[allow]]``, the handshake flags (``change_flag``, ``settings_ack``, ``tile_ack``,
``core_busy_held``, ``settings_request``, ``tile_request``) as synchronisers, the ring node's
settings snapshot as qualified data, and the two reset pins with a ``reset`` entry for the shift
mode.

The flow was then rebuilt with the grid fixes (commit 5a2c6f6, same netlist): routing closed with
no marker from a global route 12 tracks over the derated capacity, and the flow read setup
+15.8 ps at SS and hold +7.8 ps at FF. A copy of the sign-off configuration with the entries
above, run on that layout with ``--only structure,crossings,grid``, gave::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         7 of 7 items passed

==============================  ===================  ===================
figure                          50e7a7f              5a2c6f6 (rebuilt)
==============================  ===================  ===================
setup WNS at SS (extracted)     +22.6 ps             +15.8 ps
setup TNS at SS                 0                    0
hold WNS at FF                  +6.3 ps              +7.8 ps
global route over capacity      18 tracks (free)     12 tracks (free)
router markers                  0                    0
hold cells                      5,939                5,563
VDD via stacks M5 to M8         4                    744
==============================  ===================  ===================

What was not checked
--------------------

The full run was stopped after an hour, with DRC on 55 of its 141 windows and the gate-level
simulation and mutants unfinished, so that the grid fixes could be rebuilt. In those 55 windows the
deck marked, beside the stock classes, GCUT.AUX.1, M6.W.2 (the via pads that 5a2c6f6 shrinks),
M4.W.5, M4.S.2, M5.W.5, M3.A.1, M2.A.1, V7.M7.EN.1 and V1.M2.EN.2. Timing, IR drop, DRC and the
rest have not been signed off on the rebuilt layout, and the project's power ratio check was
stopped before it ended.
