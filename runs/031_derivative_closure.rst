Four-lane closure: port registers, SRAM leads and setup after the tree
======================================================================

Run 031 took the derivative from its first pass (run 029, layout of commit 7180129) to a layout that
sign-off passes but for its two stale pending rows. Each change is in the derivative's settings
(``flow/dnr_tile4.mk``) or behind a variable that only they set, and the two-lane build still writes
release 1.1's final DEF at eight threads (run 032). The flow runs were ``make final gds
CONFIG=dnr_tile4 THREADS=8`` (031a to 031g, about ten minutes each), the whole sign-off was
``signoff run signoff/dnr_tile4.toml -j 8 --record`` on the layout of commit 7379d05 (58 minutes).

Where timing closes
-------------------

Run 029's record gave -165.3 ps placed, -185.1 ps after the tree and -14.1 ps after global route.
Those reports predated run 029's own databases and belonged to the layout of commit 43c274d (run
028). Read again on run 029's databases (SS, placement parasitics; ideal clocks when placed):

==================================  =========================  ==========================
stage                               run 029 (7180129)          run 031 (7379d05)
==================================  =========================  ==========================
placed, WNS / TNS                   -157.0 / -8,827.9 ps       -157.0 / -8,827.9 ps
after the tree and its repair       -151.9 / -21,208.7 ps      +12.0 / 0.0 ps
global route and its repair         -8.3 / -30.6 ps            -6.7 / -6.8 ps
routed, the flow's extraction       +5.8 ps setup, +10.1 hold  +6.3 ps setup, +10.1 hold
sign-off, setup SS / hold FF        +19.8 / +8.7 ps            +19.1 / +9.4 ps
==================================  =========================  ==========================

The repair after the tree changed no cell at all. Its table in run 029's log goes from row 0 to the
final row with nothing resized or inserted: the layout tool's repair in its few-cells mode leaves a
clock alone that misses by more than about 4% of its period, and the tree started 179 ps short,
with 889 failing ends. Trials on run 029's tree showed the same at 1,043 ps, and 38 cells resized
at 1,060 ps. Buffer trees for the broadcast nets alone would not have served, because plain logic
paths failed by as much (temporal ``s12_blend`` -102.8 ps, lane 3 ``s7_variance_product`` -76.7 ps).
The worst path after the tree was the placed one, the settings broadcast to lane 3 through
``rebuffer2961`` (INVx1, 221.7 ps slew, 113.9 ps delay).

The repair now runs in steps toward the period (``tools/cts_setup_repair_steps.tcl``): each step
repairs against ``clk`` stretched to 3% of the period short of the worst path, and the last one at
the period. In run 031 the steps read -178.7, -115.3, -63.2 and -17.7 ps before repair and end at
+12.0 ps. The repair's finish is left out, since at the period it swapped some 24,000 cells to SLVT
for the last tenth of a picosecond in a trial. Detailed routing now starts with timing nearly met,
and global route ends with 11 edges one track over the derated capacity, each with free tracks
(run 032; 15 in run 029).

Registers on port paths
-----------------------

Run 029's miss was ``u_buffer_ctrl.g_channel[7].channel_wdata[230]``, 66.6 ps after the mean at SS.
Its gate ``clockgate$_58``, an ICGx1, drove a long wire to the root buffer of its branch with 176 ps
of slew at SS; 34 gates of the buffer controller slewed over 60 ps the same way. The tree stage now
measures every port register of ``clk`` after the tree (``flow/sram_clocks.tcl``): the gate of one
more than 25 ps late takes stronger masters until it slews within 60 ps and the register is no
longer after the mean, one still late moves to a buffer of its own on its gate's output, and one
more than 25 ps early takes a delay buffer. In run 031 one gate went to ICGx5, and nothing else was
needed. ``make port-registers`` on sign-off's parasitics gives the arrival of all 865 port
registers of ``clk`` against the mean:

==========  =================================  =================================
corner      run 029                            run 031
==========  =================================  =================================
SS          -20.8 to +66.5 ps (mean 357.5 ps)  -22.0 to +30.6 ps (mean 359.6 ps)
FF          -8.3 to +28.0 ps (mean 211.8 ps)   -9.0 to +14.4 ps (mean 213.0 ps)
==========  =================================  =================================

Sign-off's limit is 47.15 ps at every corner, and its clocks check passes.

SRAM leads
----------

The scheme of 1.1 planned 120 ps at SS on placement parasitics and reached 52.9 to 128.6 ps there.
Three causes showed. The SRAM branch runs about 300 um from the block gate up each channel to the
clock pins at its north end, with BUFx16f repeaters some 100 um apart, so its delay is mostly wire;
at FF the colour and moments macros are clocked at the mean register arrival (210 ps against
212 ps), while at SS they lead it by some 50 ps. The routed ECO swaps the BUFx2 lead delay buffers
to BUFx6f for clock slew, which takes a few ps more. And channel registers on port paths get no
planned delay, so the earliest of them sets the lead.

The routed ECO now extracts the routed block, measures each macro's lead at FF, and puts HB2xp67
and HB1xp67 delay cells ahead of the lead delay buffer of every group of channel registers that the
macro leads by less than 15 ps, port registers only while they stay within 35 ps of the mean at SS
and FF (``flow/lead_buffer_eco.tcl``). In run 031 it inserted 58 cells. Leads at FF on sign-off's
parasitics (``make macro-clocks``), with the hold slack at each macro's inputs:

========================  ============  =============  ============  =================
SRAM                      run 029 lead  run 031 lead   hold buffers  worst hold, 031
========================  ============  =============  ============  =================
``u_mem_col_a_even``      -17.2 ps      +10.4 ps       3             +33.9 ps
``u_mem_col_a_odd``       -2.1 ps       +14.0 ps       0             +42.3 ps
``u_mem_col_b_even``      -8.2 ps       +7.1 ps        0             +31.6 ps
``u_mem_col_b_odd``       -9.8 ps       -12.9 ps       0             +33.8 ps
``u_mem_mom_even``        -1.8 ps       +15.0 ps       0             +37.4 ps
``u_mem_mom_odd``         -2.9 ps       +14.2 ps       0             +33.7 ps
``u_mem_nd_even``         +18.1 ps      +17.0 ps       0             +50.1 ps
``u_mem_nd_odd``          +18.0 ps      +17.8 ps       0             +43.1 ps
========================  ============  =============  ============  =================

At SS the leads are 3.3 to 51.9 ps. The colour B odd lead stays below 0. Its earliest channel
register is ``channel_wdata[230]`` again, now a port register: at FF it would have to sit about
10 ps later, which at SS puts it about 45 ps after the mean, where sign-off allows 47.15 ps, so the
correction gives it one HB1xp67 only. Three attempts left the miss. The routed correction bounded
by the port window (031c to 031g) brought the other seven leads into range. Sizing that register's
gate up to ICGx5, toward the mean (031e), moved it 5 ps at FF. Routing the SRAM branch at twice the
width and spacing (031f) left the macros' arrival at FF where it was (211.3 against 210.9 ps), and
was taken out again. The macro's inputs hold by +33.8 ps at FF without a hold buffer. The own check
``clock-budget`` therefore fails on this macro alone, and the miss stands in ``signoff/pending``.
Sign-off's extraction clocks the colour B macros 8 to 11 ps later at FF than the flow's, so the
correction's 15 ps target leaves 7 to 15 ps at the others.

Shift mode
----------

The scan enable keeps its root delay of four BUFx2. The flow's repair sees one mode only: reading
the shift constraints as a second mode in the same session drops the first mode's constraints
(the timer's STA-3451), so repair in both modes is not available. Sign-off's shift mode in run
031: hold at the SE pins +105.9 ps at SS and +76.8 ps at FF (worst at
``u_buffer_ctrl.channel_we[7]``), setup there +3,495.9 ps at SS; hold at the SI pins +25.7 ps at
SS and +9.7 ps at FF.

Whole sign-off
--------------

::

    PASS  slack        36 of 36 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row
            dnr_tile4:clocks:port_skew/func/SS/clk: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row dnr_tile4:record: remove the row
    SIGNOFF FAIL dnr_tile4 (not signed off): 27 passed; failed: clocks, record

Every other check passed. Both failures are pending rows that the layout no longer needs, and they
were dropped for the record run (run 032). Figures: setup +19.1 ps at SS, hold +9.4 ps at FF, power
71.4 mW (estimate), die 78,551 um2. Setup stays on the variance unit's ``sums_m2`` path, all logic,
0.7 ps under run 029's.

Views
-----

``make views CONFIG=dnr_tile4`` writes ``dnr_tile4.gds``, ``.lef``, ``_slow.lib``, ``_fast.lib``,
``.v``, ``_slow.spef``, ``_fast.spef``, ``_func.sdc`` and ``_shift.sdc``; the cell and module
inside stay ``dnr_tile``. ``make views-check`` passed on this layout: LEF 396.36 x 198.18 um, 901
signal pins on their edges and layers, the keep-out open on M1 to M5, the Liberty within 1.00 ps of
the routed block at SS and 0.58 ps at FF, the netlist linked and the SPEF annotating it (94 drivers
without a load unannotated, as in 1.1). ``make views-check-bad`` saw each of its five bad inputs
fail.

Interface timing
----------------

``make interface-timing`` ran the bench's ``workload`` test (seed 1) on the RTL of each
configuration with a port monitor bound into the bench and gave the table of the interface
specification's section Tile timing, the same in every tile: tile period 42,496 and 22,360 cycles,
first colour beat 37,033 and 18,689 cycles after the tile's last ingress beat, and the rest as
given there. ``make interface-timing-bad`` saw its three bad logs fail.
