Release run of 2.0
==================

Run 033 is the release run of 2.0: ``make signoff RELEASE=1`` for each configuration, one after the
other, on two clean clones of commit ea60179 (eight flow threads, an empty home folder), with the
record of run 032 in ``runs/signoff.csv``. Commit ea60179 holds the layout sources of commit
977006f, the layout of record run 032; the commits after 977006f change run records, documents and
the text of the ``signoff/pending`` rows only. Each run cleaned the build, rebuilt the block from the
RTL to GDS and the views, ran the whole sign-off with the release bars (the record compared, nothing
pending beyond the listed rows), the own checks and the read-back of the views.

Four lanes, ``dnr_tile4``
-------------------------

``make signoff RELEASE=1 CONFIG=dnr_tile4 THREADS=8 SIGNOFF_JOBS=8``, 80 minutes 55 seconds from
the clean clone::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  lvs          7 of 7 items passed, 756 s
    PASS  slack        36 of 36 items passed, 907 s
    PASS  gatesim      22 of 22 items passed, 2559 s
    PASS  clocks       16 of 16 items passed, 3004 s
    PASS  drc          3 of 3 items passed, 3209 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3353 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dnr_tile4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``release: true`` and nothing not run. The final DEF is run 032's
(``ad1fe4805a2a``), and the record compares every figure equal to run 032's: setup +18.5 ps at SS,
hold +9.2 ps at FF, port skew of ``clk`` 32.0 ps at SS (limit 47.15 ps), 71.4 mW of workload power
at TT (estimate), 145,966 synthesized cells, die 78,551 um2 inside the goal of 75,163 to 78,650
um2. The rtl check notes that 1,897 of 79,223 compare points rest on 20,000 random cycles rather
than a proof; the check passes with that note, as in run 032.

The own checks passed 15 of 16 with their bad inputs (gated flops 99.58%, SLVT 6.56% of 164,190
cells, starting utilization +0.12%, scan shift of 16 chains of 236 to 1,699 flops, four-state
reset, operand isolation in four lanes, power ratios idle 4.3% and quarter rate 26.7% at TT, 10.2%
and 32.4% at SS). The clock budget failed on the one lead that stands in ``signoff/pending``
(``dnr_tile4_clock_budget``), as in run 032::

    FAIL clock budget: clk at 277.9 to 464.8 ps over 25491 registers and SRAMs at SS, spread 186.9 ps,
    SRAM leads 6.8 to 51.5 ps at SS and -8.0 to 18.9 ps at FF; budget 220 to 540 ps, spread 260 ps,
    leads at FF 0 to 80 ps; outside: u_mem_col_b_odd.u_macro leads by -8.0 ps at FF

so ``make signoff`` ended with status 2. The views read back: LEF 396.36 x 198.18 um with every pin
on its edge and the keep-out open, Liberty within 1.06 ps of the routed block at SS and 0.56 ps at
FF, netlist and SPEF at both corners; 5 of 5 bad inputs failed as they must.

Two lanes, ``dnr_tile``
-----------------------

``make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=12``, 62 minutes 5 seconds from the clean clone,
with the 1.0 layout rebuilt from commit 5d9fdda for the frozen check::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 396 s
    PASS  slack        36 of 36 items passed, 482 s
    PASS  lvs          7 of 7 items passed, 607 s
    PASS  gatesim      22 of 22 items passed, 1784 s
    PASS  clocks       16 of 16 items passed, 2057 s
    PASS  drc          3 of 3 items passed, 2100 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dnr_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` gives ``release: true`` and nothing not run. The final DEF is release 1.1's
(``fe70c88ff3a0``), so the two-lane layout is unchanged by the derivative's work, and its figures
are run 025's: setup +22.2 ps at SS, hold +5.1 ps at FF, 59.1 mW of workload power at TT
(estimate), 113,952 synthesized cells. Of the rows in ``signoff/pending`` only release 1.1's idle
ratio at SS concerns this layout (the other is the derivative's clock budget). The own checks passed
14 of 14 with their bad inputs (power ratios idle 5.6% and quarter rate 28.0% at TT, 12.4% and
35.0% at SS of 17.00 mW), the clock budget is not stated for two lanes, and the views read back
within 1.09 ps at SS and 0.62 ps at FF; 5 of 5 bad inputs failed as they must. ``make signoff``
ended with status 0.

How it was run
--------------

A first try ran both configurations side by side, pinned to eight and seven cores, from clones
in a cache folder. Sign-off's lock check found no locked limits there to compare (not
applicable), and with both sign-off runs in memory at once the kernel's out-of-memory killer ended
the two-lane sign-off (a 9.9 GB process; the machine has 47 GB and no swap) two minutes in. Both
were stopped, and run 033 ran the configurations one after the other, from clones beside the main
checkout, where the lock check compares and passes.

Not run in the release run: DRC on the windows that the command does not draw (160 of 800 for the
derivative), and no check of the SRAMs' own layout, which the kit gives only as abstracts.
