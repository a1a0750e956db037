Release run of 1.1
==================

Run 026 was ``make signoff RELEASE=1`` (eight flow threads, twelve sign-off jobs, an empty HOME) on
a clean clone of commit 48025e0, which holds the layout of commit b4874bb and the figures that run
025 recorded in ``runs/signoff.csv``. Make rebuilt the 1.0 layout from commit 5d9fdda and the 1.1
layout, which came out as run 025's (final DEF ``fe70c88ff3a0``)::

    PASS  frozen       4 of 4 items passed
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dnr_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 025's: setup +22.2 ps at SS, hold +5.1 ps at FF, clock slew 37.9 ps, static
drop 0.81% (estimate), 128,074 placed cells. ``signoff/pending`` holds one row, under the
project's own key: release 1.1's idle ratio at SS (12.4% against 10%), which three attempts missed
(run 020). The own checks passed 14 of 14, the views read back within 1.09 ps at SS and 0.62 ps
at FF, and 3 of 3 bad inputs of the read-back failed as they must. The run took 61 minutes.
``doc/power.rst`` is generated from this run's build, so it names
commit 48025e0.

Release 1.1 against release 1.0:

==============================================  =====================  =====================
figure                                          1.0 (runs 014, 015)    1.1 (runs 025, 026)
==============================================  =====================  =====================
placed cells                                    138,767                128,074
hold buffers                                    10,757                 5,620
repair buffers (rebuffer*, remap*)              11,273                 7,205
clock network power, workload at TT             9.117 mW               5.900 mW
standard-cell power, workload at TT             20.438 mW              17.005 mW
standard-cell power, idle / workload at SS      13.0%                  12.4%
setup at SS, sign-off                           +15.5 ps               +22.2 ps
hold at FF, sign-off                            +9.8 ps                +5.1 ps
clock slew, sign-off                            33.7 ps                37.9 ps
==============================================  =====================  =====================
