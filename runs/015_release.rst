Release run 1.0
===============

Run 015 was ``make signoff RELEASE=1`` (eight flow threads, ten sign-off jobs) on a clean clone of
commit 5d9fdda, with an empty home folder. It rebuilt the block from the RTL to GDS and the views,
ran the whole sign-off with the release bars, the own checks and the read-back of the views. The
release bars hold the run to nothing pending and compare its main figures with run 014's record::

    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dnr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the run gives ``release: true`` and nothing not run. The layout is that of run
014, bit for bit in its figures, since the flow repeats exactly at a fixed thread count: setup
+15.5 ps at SS, hold +9.8 ps at FF, clock slew 33.7 ps, 62.6 mW of workload power at TT and 0.81% of
static drop (both estimates, through the abstract SRAM models).

The own checks passed 14 of 14 with their bad inputs (gated flops 99.48%, SLVT 3.57%, starting
utilization, scan shift of 16 chains, four-state reset, operand isolation, power ratios of 6.5% and
28.8% at TT, 13.0% and 35.1% at SS), and the read-back of the views passed (LEF, Liberty within 1.10
ps at SS and 0.59 ps at FF, netlist and SPEF at both corners), with 3 of 3 bad inputs failing as
they must. ``make signoff`` ended with status 0.

Not run in the release run: DRC on the windows that the command does not draw (145 of 722 were run),
and no check of the SRAMs' own layout, which the kit gives only as abstracts.
