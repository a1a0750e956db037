Functional ECO with the ingress mend, two lanes: record run
==========================================================

Run 038 is the record run of ``dnr_tile_eco`` after the ingress mend (run 037) joined the ECO's
patches: ``make signoff RECORD=1 CONFIG=dnr_tile_eco THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of
commit 6633788, with an empty HOME. The target rebuilt release 1.1's layout (final DEF
``fe70c88ff3a0``, as released), applied ``eco/`` to a copy of the RTL and bench, synthesized the
copy, made the ECO on the released routed database (final DEF ``9ae3e4a1e1bd``, the same as the ECO
built on main), wrote the views and ran sign-off, the own checks, the read-back of the views, the
revision ties and the ECO's equivalence proof. The layout steps of run 039 and a landing run of CI
ran beside it for part of the time, so its sign-off took 86 minutes.

::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 91 changes
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       4 of 4 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dnr_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Its ``dnr_tile_eco`` rows in ``runs/signoff.csv`` replace those of run 034.

The ECO
-------

The endpoint compare found 67 changed endpoints against run 034's 15: the ring node's as before, 50
in the ingress (``in_ready``, ``pix_valid``, ``front_start``, ``receiving``, ``skid_valid``,
``capture_held`` and the enables of 44 clock gates, those of the raster counters, the pixel register
and the skid register) and two in the sequencer (``core_busy`` and the enable of its state
register's gate). The patch copied 252 cells and removed 91 gates left dead, 12 of them top-level
repair buffers and remapped gates of the released layout. The sign-off configuration lists the 91 as
frozen exceptions. The spare step placed the same 89 islands (1,250 cells, farthest logic cell 25.07
um). The incremental route ended with 0 violations. After it, three new nets were over their slew or
capacitance limits, which read as -524 ps of setup at the routed repair's first extraction; the
repair resized three cells and added three buffers, and setup read +15.8 ps, hold +10.05 ps. The
final slew repair added two buffers more.

Figures
-------

=======================================  ==============  ==============  ==============
figure                                   run 038         run 034         release 1.1
=======================================  ==============  ==============  ==============
setup at SS                              +22.3 ps        +22.2 ps        +22.2 ps
hold at FF                               +5.1 ps         +5.1 ps         +5.1 ps
clock slew                               37.9 ps         37.9 ps         37.9 ps
static drop                              0.81%           0.81%           0.81%
cells added / removed (frozen check)     1,414 / 91      1,319 / 46      none
nets rerouted (frozen check)             777             551             none
tile period (bench)                      42,497          42,496          42,496
idle ratio at TT / SS (own check)        5.5% / 12.2%    5.6% / 12.5%    5.6% / 12.4%
quarter ratio at TT / SS (own check)     27.4% / 34.3%   28.0% / 35.0%   28.0% / 35.0%
workload power at TT (own check)         17.38 mW        17.01 mW        17.00 mW
=======================================  ==============  ==============  ==============

The own checks passed 19 of 19, each with its bad input failing: the 14 of release 1.1 and the 5
spare steps (1,250 spare cells left out, 16 chains of 236 to 1,341 flops shifted through). The
workload power rose by 0.37 mW because the bench's workload window, from tile 1's start beat to tile
3's, now begins at 40,670 ns instead of 2,421 ns: tile 1's start beat is no longer taken a period
early, so the window of the same length covers other phases of the tiles. The views were read back
(LEF; Liberty within 1.10 ps at SS and 0.63 ps at FF; netlist and SPEF at both corners) and their
bad inputs failed, the revision ties passed on the patched synthesis and the final netlist and
failed on their four bad copies, and ``make eco-equivalence`` proved the final netlist equal to the
patched RTL (EQUIVALENT).

Not checked here: further DRC draws of the islands (E4), and gate-level simulation of the new
ingress logic beyond sign-off's gatesim and rtl checks.