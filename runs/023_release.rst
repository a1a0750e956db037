Release run of 1.1
==================

Run 023 was ``make signoff RELEASE=1`` (eight flow threads, twelve sign-off jobs) on a clean clone
of commit e17c03c, which holds the layout of commit 38d6b2e and the figures that run 022 recorded
in ``runs/signoff.csv``. Make rebuilt the 1.0 layout from commit 5d9fdda and the 1.1 layout, which
came out as run 022's (final DEF ``96b932fc6046``)::

    PASS  frozen       4 of 4 items passed
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dnr_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 022's: setup +24.2 ps at SS, hold +9.0 ps at FF, clock slew 32.8 ps, static
drop 0.92% (estimate), 129,965 placed cells. ``signoff/pending`` holds only the two rows of
release 1.1's own targets that the layout misses, under the project's own keys: the workload power
at TT (18.67 mW against 18.4 mW) and the idle ratio at SS (11.9% against 10%), both from the own
power check. The own checks passed 14 of 14, the views
read back within 1.11 ps at SS and 0.63 ps at FF, and 3 of 3 bad inputs of the read-back failed
as they must. The run took 57 minutes. ``doc/power.rst`` is generated from this run's build, so
it names commit e17c03c.
