Release run of 1.2 and 2.1
==========================

Run 041 is the release run of the functional ECO: ``make signoff RELEASE=1`` for ``dnr_tile_eco``
(release 1.2) and then for ``dnr_tile4_eco`` (release 2.1), one after the other, each on a clean
clone of commit 3eda259 beside the main checkout, with eight flow threads, eight sign-off jobs, an
empty home folder and an empty build folder, and with the records of runs 038 and 039 in
``runs/signoff.csv``. Commit 3eda259 holds the layout sources of commit b89023f, from which run 039
was made and on which run 040 rebuilt the two-lane ECO to the final DEF of run 038; the commits
after b89023f change the DRC coverage script, run records and documents only. Each run cleaned the
build, rebuilt the released layout from the RTL, made the ECO on it, wrote the views and the ECO's
reference netlist, and ran the whole sign-off with the release bars (the lock and the record
compared, nothing pending beyond the listed rows), the own checks, the read-back of the views, the
revision ties and the ECO's equivalence proof.

Two lanes, ``dnr_tile_eco`` (release 1.2)
-----------------------------------------

``make signoff RELEASE=1 CONFIG=dnr_tile_eco THREADS=8 SIGNOFF_JOBS=8``, 110 minutes 17 seconds
from the clean clone: 9 minutes 28 seconds to the ECO's views, 75 minutes 23 seconds of sign-off,
then the own checks and the rest::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 85 s
    PASS  frozen       6 of 6 items passed, 405 s
            note: placement: frozen.except allows 91 changes
    PASS  equiv        6 of 6 items passed, 483 s
    PASS  lvs          7 of 7 items passed, 632 s
    PASS  slack        36 of 36 items passed, 918 s
    PASS  bench        16 of 16 items passed, 968 s
    PASS  rtl          7 of 7 items passed, 2451 s
    PASS  gatesim      24 of 24 items passed, 3516 s
    PASS  drc          3 of 3 items passed, 3694 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3836 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       4 of 4 items passed, 686 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dnr_tile_eco: 31 passed; not applicable: antenna, rebuilt, levels

(excerpt: the other 17 checks passed as well). ``report.json`` gives ``release: true`` and nothing
not run. The released layout was rebuilt to release 1.1's final DEF ``fe70c88ff3a0`` and the ECO to
run 038's ``9ae3e4a1e1bd``, and the record compares every figure equal to run 038's: setup +22.3 ps
at SS, hold +5.1 ps at FF, 42,497 cycles a tile, 113,815 synthesized cells, 59.07 mW of workload
power at TT (estimate). The frozen check counted 1,414 cells added, 91 removed and 0 moved or
resized, and 777 nets rerouted. The rtl check notes that 1,407 of 63,092 compare points rest on
20,000 random cycles rather than a proof, and passes with that note, as in run 038.

The own checks passed 19 of 19 with their bad inputs: gated flops 99.48%, SLVT 6.46% of 128,240
cells, starting utilization -0.06%, scan shift of 16 chains of 236 to 1,341 flops, four-state
reset, operand isolation, the five spare steps, and power ratios of idle 5.5% and quarter rate
27.4% at TT, 12.2% and 34.3% at SS, of 17.38 mW. The idle ratio at SS stays over release 1.1's own
target of 10% (``release-1.1:idle_ratio_ss`` in ``signoff/pending``). The views read back: LEF
373.14 x 186.57 um with every pin on its edge and the keep-out open, Liberty within 1.10 ps of the
routed block at SS and 0.63 ps at FF, netlist and SPEF at both corners; 5 of 5 bad inputs failed as
they must. The revision ties read revision 0 from their own four ties on the synthesized and the
final netlist and failed on all four bad copies, and ``make eco-equivalence`` gave EQUIVALENT.
``make signoff`` ended with status 0.

The clone then wrote ``doc/power_dnr_tile_eco.rst`` (``make power-summary CONFIG=dnr_tile_eco``,
with the page naming of commit 51162c5 given on the command line) from this run's own power check
and sign-off run.

Four lanes, ``dnr_tile4_eco`` (release 2.1)
-------------------------------------------

``make signoff RELEASE=1 CONFIG=dnr_tile4_eco THREADS=8 SIGNOFF_JOBS=8``, started as soon as the
two-lane run ended, 142 minutes 5 seconds from the clean clone: about 18 minutes to the ECO's views,
91 minutes 37 seconds of sign-off, then the own checks and the rest::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  frozen       6 of 6 items passed, 592 s
            note: placement: frozen.except allows 97 changes
    PASS  equiv        6 of 6 items passed, 666 s
    PASS  bench        16 of 16 items passed, 1279 s
    PASS  electrical   13 of 13 items passed, 1358 s
    PASS  slack        36 of 36 items passed, 1373 s
    PASS  lvs          7 of 7 items passed, 1494 s
    PASS  rtl          7 of 7 items passed, 2628 s
    PASS  gatesim      24 of 24 items passed, 3588 s
    PASS  drc          3 of 3 items passed, 4617 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4804 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       4 of 4 items passed, 692 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dnr_tile4_eco: 31 passed; not applicable: antenna, rebuilt, levels

(excerpt: the other 16 checks passed as well). ``report.json`` gives ``release: true`` and nothing
not run. The released layout was rebuilt to release 2.0's final DEF ``ad1fe4805a2a`` and the ECO to
run 039's ``b13809cbab63``, and the record compares every figure equal to run 039's: setup +19.0 ps
at SS, hold +9.1 ps at FF, 22,361 cycles a tile, 146,128 synthesized cells, 71.41 mW of workload
power at TT (estimate). The frozen check counted 1,726 cells added, 97 removed and 0 moved or
resized, and 980 nets rerouted. The rtl check notes that 1,897 of 79,223 compare points rest on
20,000 random cycles rather than a proof, and passes with that note, as in run 039.

The own checks passed 20 of 21 with their bad inputs: gated flops 99.58%, SLVT 6.56% of 164,350
cells, starting utilization +0.17%, scan shift of 16 chains of 236 to 1,699 flops, four-state
reset, operand isolation in four lanes, the five spare steps, and power ratios of idle 4.2% and
quarter rate 26.1% at TT, 10.0% and 31.7% at SS, of 30.19 mW. The clock budget failed on the one
lead that stands in ``signoff/pending`` (``dnr_tile4_eco_clock_budget``), as in run 039::

    FAIL clock budget: clk at 278.0 to 464.8 ps over 25491 registers and SRAMs at SS, spread 186.8 ps,
    SRAM leads 6.5 to 52.0 ps at SS and -8.2 to 18.9 ps at FF; budget 220 to 540 ps, spread 260 ps,
    leads at FF 0 to 80 ps; outside: u_mem_col_b_odd.u_macro leads by -8.2 ps at FF

The views read back: LEF 396.36 x 198.18 um with every pin on its edge and the keep-out open,
Liberty within 1.06 ps of the routed block at SS and 0.64 ps at FF, netlist and SPEF at both
corners; 5 of 5 bad inputs failed as they must. The revision ties read revision 0 from their own
four ties on the synthesized and the final netlist and failed on all four bad copies, and ``make
eco-equivalence`` gave EQUIVALENT. ``make signoff`` ended with status 2, from the clock budget.

The clone then wrote ``doc/power_dnr_tile4_eco.rst`` in the same way.

How it was run
--------------

A first start of the two-lane run came from a clone in a cache folder, where sign-off's lock check
found no locked limits to compare (not applicable). It was stopped in its first minute of sign-off,
and run 041 ran both configurations from clones beside the main checkout, where the lock check
compares and passes. The two runs did not overlap: with two sign-off runs at once, the machine
(47 GB, no swap) ran out of memory in the first try of run 033.

Not run in the release run: DRC on the windows that the command does not draw (577 of 722 at two
lanes, 640 of 800 at four; run 040 lists the islands and ECO cells that no draw has covered), and no
check of the SRAMs' own layout, which the kit gives only as abstracts.
