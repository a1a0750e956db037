Leakage recovery and routed repair
==================================

Run 008 signed the block off, but the own power check, taken again at SS and 100 C on the same
activity, gave an idle ratio of 15.9% against the 15% limit (5.4% at TT). Leakage was 2.1 of the
2.9 mW of idle standard-cell power there, and at that corner an SLVT cell leaks about six times
its LVT twin (77.6 against 12.3 in the kit's INVx2 tables), while it is only 19% faster. The
flow's own power recovery (``repair_timing -recover_power``) changed no cell.

``flow/leakage_recovery.tcl`` now runs after global route. Each SLVT cell off the clock network
with at least 25 ps of setup slack takes its LVT twin, which has the same footprint and pins, so
the guides stay valid. Cells on any path that then falls under 25 ps of setup or 10 ps of hold, or
that drive a slew above 256 ps, go back::

    [INFO FLW-0960] 8299 SLVT cells took their LVT twins, 1450 went back

The first trial routed with 2.4 ps of hold at FF where run 008 had 7.8 ps. The cells on those
paths were unchanged: routing put 8 ps more on the moments macro's clock branch, and sign-off
read the layout at +1.9 ps of hold with one slew pin 1 ps over its 0.32 ns limit. The routed
block therefore gets a repair of its own on extracted parasitics (``tools/routed_repair.tcl``):
hold for the ends under 12 ps alone (236 buffers), then the drivers of slews near the limit (26
resized), with the changed nets routed again. Padding every end that met the margin narrowly, as
the repair does by default, had put 3,786 buffers on the block to mend 6 ends. A second step from
LVT to RVT at 50 ps saved only a further tenth of the leakage and cost 4 ps of setup, so it was
left out.

``make signoff RECORD=1 SIGNOFF_JOBS=7`` then ran in a fresh clone of commit 7f025be, which builds
the same DEF as the trial (sign-off 54 minutes, the whole target 74). Every check passed as in
run 008::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
            (worst slew hold27349/Y 0.3032 ns, at most 0.32)
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    ...
    SIGNOFF PASS dnr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
figure                          run 008 (396adc9)   run 009 (7f025be)
==============================  ==================  ==================
setup WNS, SS                   +21.3 ps            +16.4 ps
hold WNS, FF                    +4.2 ps             +6.4 ps
hold WNS, SS                    +15.7 ps            +20.7 ps
worst slew, SS                  0.317 ns            0.303 ns
SLVT cells (own check)          13,678 (9.96%)      5,407 (3.93%)
placed cells                    137,287             137,528
cell area                       20,268 um2          20,282 um2
leakage at SS, no activity      1.55 mW             1.19 mW
power at TT (workload)          61.9 mW             61.8 mW
leakage at TT (workload)        1.26 mW             1.19 mW
static drop                     0.76%               0.74%
DRC beyond stock classes        0                   0
==============================  ==================  ==================

The leakage at SS without activity is the flow timer's ``report_power`` at the slow corner on
the final database, for standard cells. The own checks passed 14 of 14, and the power check now
measures both corners from one set of activity::

    PASS SLVT share: 3.93% (5407 of 137528 cells), limit at most 28%
    PASS power ratios: idle 5.1% (limit 15%), quarter 27.7% (limit 40%) of 19.66 mW
         standard-cell workload power at TT; idle 12.1% (limit 15%), quarter 34.5% (limit 40%)
         of 17.13 mW standard-cell workload power at SS

Not checked here: hold margins below the flow's extraction are still judged only by sign-off,
which read 6.4 ps at FF where the flow read 12.1 ps. The tightest hold stays at the moments
macros' inputs (``u_mem_mom_odd.u_macro/wd_in[0]``), whose clock branch lags their channel
registers (design review C1).
