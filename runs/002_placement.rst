Placement at two lanes
======================

Commit e897002, ``make place THREADS=8``: synthesis, the outline from the cell area, the macro row,
scan swap and stitching, global placement, repair and detailed placement, timed at SS with ideal
clocks, scan flops, 5% derates and 28 ps of setup uncertainty.

=============================  ===========================
figure                         value
=============================  ===========================
synthesized cells              133,437 (20,342 registers)
cell area                      18,560 um2, macros 19,567 um2
core                           375.8 x 187.9 um, 53.98% at the floorplan
placed cells                   146,226, 57.8% utilization
SLVT share                     6.5% of placed cells
WNS / TNS at SS                -15.4 ps / -26.4 ps (target: no worse than -47 ps)
=============================  ===========================

The run before it (commit 0bf8897) missed by 61 ps on the normalizer's result register::

    u_normalize.u_quotient.half[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  849.5  910.5  -61.0 (VIOLATED)

Its path was 705 ps of logic, a 25-bit remainder comparison feeding a 16-bit increment, and then
170 ps of buffering to a register placed by its loads. Forming both sums beside the comparison, so
that the rounding decision only selects one (commit e897002), took the path off the list; the worst
endpoints are now the variance unit's m2 sums and the lanes' normal deviation, all within 16 ps::

    u_variance.sums_m2[34]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  889.6  905.0  -15.4 (VIOLATED)
    u_variance.sums_m2[35]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_SL)  884.9  892.2   -7.2 (VIOLATED)
    g_lane[0].u_lane.s1_normal_deviation[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  882.9  886.7   -3.8 (VIOLATED)

The same netlist repeats exactly at four and at eight threads (both gave -61.0 ps before the fix).
Not checked here: clock tree, hold, routing; those are later runs.
