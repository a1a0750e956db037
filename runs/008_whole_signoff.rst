Whole sign-off from a clean checkout
====================================

``make signoff RECORD=1 SIGNOFF_JOBS=6`` ran in a fresh clone of commit 396adc9. It cleaned the
build, ran synthesis through GDS and the hand-off views (about five minutes on eight threads),
then the whole sign-off in both modes at SS, TT and FF on six cores, then the project's own
checks. Sign-off took 66 minutes and the whole target 86. The layout is the one of run 007 (the
final DEF is identical byte for byte), now judged by every check.

Before this run each of the checks that run 006 had left open was taken alone on that layout:
``--only drc`` on twelve cores (12 minutes, no rule beyond the stock classes in the 141 windows),
``--only power,ir`` (VDD and VSS drop 0.76%) and ``--only gatesim`` (34 minutes, every start
passes). The rule classes that the stopped run 006 had shown (GCUT.AUX.1, M4.W.5, M2.A.1 and the
others) did not come back: the M6 via pads were capped in 5a2c6f6, and the rest came from the
first windows of the old grid.

Sign-off lines::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1407 of 63092 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 141 of the die's 703 windows; --seed draws others
            note: 65316 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dnr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks, same target::

    PASS gated flops: 99.48% (20237 of 20342 flops), limit at least 90%
    PASS SLVT share: 9.96% (13678 of 137287 cells), limit at most 28%
    PASS starting utilization: core area -0.13% from (cells + macros) / 0.54, limit 1%
    PASS scan shift: 16 chains of 236 to 1341 flops shifted at 10 ns
    PASS four-state reset: 0 unknown control output samples in 3000 cycles after both resets
    PASS operand isolation: 0 operand register changes behind 101901 invalid taps in 2 lanes
    PASS power ratios: idle 5.4% (limit 15%), quarter 28.1% (limit 40%) of 19.83 mW
         standard-cell workload power at TT
    14 passed, 0 failed

==============================  ==================
figure                          396adc9
==============================  ==================
setup WNS, SS (func)            +21.3 ps
hold WNS, FF (func and shift)   +4.2 ps
clock latency / skew, SS        368 ps / 118 ps
placed cells                    137,287
cell area                       20,268 um2 (60.3%)
wire length                     1.26 m
power at TT (workload)          61.9 mW, 41.8 of it macros (estimate)
static drop                     0.76% (5.3 mV)
DRC beyond stock classes        0 (65,316 stock markers)
router violations               0
==============================  ==================

What was not checked, or only in part: DRC ran on a fifth of the die's windows, as the command
chooses; the rtl check rests 1,407 of 63,092 compare points on random cycles; the macros are
abstract models, so their timing, power and drop are estimates. The own power check measures at
TT, as sign-off's power figure does; on the same activity at SS the idle ratio was 15.9% in run
006, over the 15% limit, because leakage at 100 C is most of the idle power there. Hold at FF
is the tightest figure (+4.2 ps), at the moments macros' inputs, whose clock branch lags their
channel registers (design review C1).
