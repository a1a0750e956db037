Repair buffers and remapped cells
=================================

Release 1.0 held 9,296 ``rebuffer*`` cells, 1,977 ``remap*`` cells and 102 ``load_slew*``
buffers. We traced each kind to the repair that made it, in the logs of a clean rebuild of 1.0:

- ``load_slew*`` come from the design repair after placement (176 buffers in 173 nets against
  781 slew violations under the kit's limits with the flow's 10% margin). They answer the kit's
  slew limit and stay.
- ``rebuffer*`` come from setup repair: 317 at the floorplan with ideal clocks (worst slack
  -10 ps), 3,906 after the clock tree (worst slack -141 ps before repair, 322 ends) and 308 after
  global route. Most are inverter pairs (5,284 INVx1 of the 9,296 cells). Their limit is the
  specification's period at SS.
- ``remap*`` are the cells of logic cones that setup repair rebuilt: 1,025 cones after the tree
  and 429 after global route.

No fanout or wire length limit made any of them: the kit sets no fanout limit, and the long nets
are the scan enable tree, which is built by script (1,092 buffers, see below). The setup repair
after the tree, however, ends by sizing every cell together once the worst paths are met. The
layout tool's log says so itself (most of the changes are on paths that met), and in 1.0
that step resized 64,389 cells, 44,273 of them to a faster threshold voltage. Those changes and
the buffers that came with them answer no limit. Run 019a kept the repair after the tree to the
cells of failing paths (an option of the layout tool, in ``tools/cts_setup_repair.tcl``), from
the placement of run 016b with the recovery of run 017b; run 019b did the same from the placement
and tree of run 018b.

019a against 017b (same placement and tree):

=================================================  =================  =================  =================
figure                                             017b               019a               change
=================================================  =================  =================  =================
placed cells (macros and physical cells left out)  131,767            128,784            -2,983 (-2.3%)
hold buffers (hold*)                               4,980              4,983              +3 (+0.1%)
repair buffers (rebuffer*)                         9,130              6,080              -3,050 (-33.4%)
remapped cells (remap*)                            2,007              734                -1,273 (-63.4%)
clock tree buffers (clkbuf_*)                      2,169              2,169              0
scan enable buffers                                1,092              1,092              0
hold buffers driving a scan input directly         321                322                +1 (+0.3%)
hold buffers driving a data input directly         2,464              2,423              -41 (-1.7%)
hold buffers driving a macro input directly        3                  1                  -2 (-66.7%)
hold buffers chained behind a hold buffer          2,205              2,245              +40 (+1.8%)
  of which ending at scan inputs                   148                152                +4 (+2.7%)
  of which ending at data inputs                   2,052              2,089              +37 (+1.8%)
  of which ending at macro inputs                  0                  0                  0
  of which ending at several kinds                 5                  4                  -1 (-20.0%)
LVT cells                                          27,966 (21.2%)     30,500 (23.7%)     +2,534 (+9.1%)
RVT cells                                          97,153 (73.7%)     90,351 (70.2%)     -6,802 (-7.0%)
SLVT cells                                         6,648 (5.0%)       7,933 (6.2%)       +1,285 (+19.3%)
LVT flops                                          817 (4.0%)         908 (4.5%)         +91 (+11.1%)
LVT cells elsewhere                                24,024 (22.2%)     26,467 (25.1%)     +2,443 (+10.2%)
clock buffers                                      2,332              2,332              0
leaf buffers (clkbuf_leaf_*)                       1,407              1,407              0
registers per leaf buffer                          14.46              14.46              0
clock pins on a leaf net, mean                     7.31               7.31               0
clk tree depth in buffers and gates                13                 13                 0
clock gate to its sinks' centroid, mean            5.4 um             5.3 um             -0.1 um (-1.3%)
clock gate to its sinks' centroid, most            67.8 um            67.2 um            -0.6 um (-0.9%)
clk insertion delay at SS, flow (min to max)       233.4 to 476.8 ps  236.2 to 479.3 ps
clk skew at SS, flow                               243.3 ps           243.1 ps           -0.2 ps
clock network power, workload at TT                7.473 mW           7.477 mW           +0.004 mW (+0.1%)
clock network power, workload at SS                6.196 mW           6.200 mW           +0.004 mW (+0.1%)
standard-cell power, idle at TT                    0.996 mW           1.009 mW           +0.013 mW (+1.3%)
standard-cell power, workload at TT                18.506 mW          18.524 mW          +0.018 mW (+0.1%)
standard-cell power, idle at SS                    1.805 mW           1.893 mW           +0.088 mW (+4.9%)
standard-cell power, workload at SS                15.890 mW          16.015 mW          +0.124 mW (+0.8%)
idle / workload at TT                              5.4%               5.4%               +0.1 points
idle / workload at SS                              11.4%              11.8%              +0.5 points
standard-cell leakage at SS, idle run              1.100 mW           1.188 mW           +0.088 mW (+8.0%)
setup WNS at SS, flow                              +0.7 ps            +0.6 ps            -0.1 ps
hold WNS at FF, flow                               +12.1 ps           +12.1 ps           0
hold WNS at SS, flow                               +29.6 ps           +29.2 ps           -0.4 ps
global route, edges over capacity                  0                  2                  +2
=================================================  =================  =================  =================

019b against 018b (same placement and tree):

=================================================  =================  =================  =================
figure                                             018b               019b               change
=================================================  =================  =================  =================
placed cells (macros and physical cells left out)  131,904            129,398            -2,506 (-1.9%)
hold buffers (hold*)                               5,601              5,355              -246 (-4.4%)
repair buffers (rebuffer*)                         8,647              6,109              -2,538 (-29.4%)
remapped cells (remap*)                            877                1,117              +240 (+27.4%)
clock tree buffers (clkbuf_*)                      2,376              2,376              0
scan enable buffers                                1,092              1,092              0
hold buffers driving a scan input directly         244                237                -7 (-2.9%)
hold buffers driving a data input directly         2,067              2,075              +8 (+0.4%)
hold buffers driving a macro input directly        3                  10                 +7 (+233.3%)
hold buffers chained behind a hold buffer          3,295              3,043              -252 (-7.6%)
  of which ending at scan inputs                   150                129                -21 (-14.0%)
  of which ending at data inputs                   3,138              2,903              -235 (-7.5%)
  of which ending at macro inputs                  0                  4                  +4
  of which ending at several kinds                 6                  7                  +1 (+16.7%)
LVT cells                                          30,486 (23.1%)     30,398 (23.5%)     -88 (-0.3%)
RVT cells                                          93,508 (70.9%)     90,858 (70.2%)     -2,650 (-2.8%)
SLVT cells                                         7,910 (6.0%)       8,142 (6.3%)       +232 (+2.9%)
LVT flops                                          1,554 (7.6%)       1,375 (6.8%)       -179 (-11.5%)
LVT cells elsewhere                                25,647 (23.7%)     25,738 (24.3%)     +91 (+0.4%)
clock buffers                                      2,492              2,492              0
leaf buffers (clkbuf_leaf_*)                       1,670              1,670              0
registers per leaf buffer                          12.18              12.18              0
clock pins on a leaf net, mean                     6.33               6.33               0
clk tree depth in buffers and gates                14                 14                 0
clock gate to its sinks' centroid, mean            4.3 um             4.2 um             -0.1 um (-1.4%)
clock gate to its sinks' centroid, most            64.7 um            64.5 um            -0.2 um (-0.3%)
clk insertion delay at SS, flow (min to max)       251.9 to 500.9 ps  256.5 to 504.4 ps
clk skew at SS, flow                               249.0 ps           248.0 ps           -1.1 ps
clock network power, workload at TT                7.319 mW           7.323 mW           +0.003 mW (+0.0%)
clock network power, workload at SS                6.014 mW           6.016 mW           +0.003 mW (+0.0%)
standard-cell power, idle at TT                    1.045 mW           1.042 mW           -0.002 mW (-0.2%)
standard-cell power, workload at TT                18.416 mW          18.370 mW          -0.046 mW (-0.2%)
standard-cell power, idle at SS                    1.920 mW           1.900 mW           -0.020 mW (-1.0%)
standard-cell power, workload at SS                15.931 mW          15.876 mW          -0.055 mW (-0.3%)
idle / workload at TT                              5.7%               5.7%               +0.0 points
idle / workload at SS                              12.1%              12.0%              -0.1 points
standard-cell leakage at SS, idle run              1.189 mW           1.169 mW           -0.020 mW (-1.7%)
setup WNS at SS, flow                              +18.1 ps           +15.2 ps           -2.9 ps
hold WNS at FF, flow                               +9.0 ps            +9.1 ps            +0.1 ps
hold WNS at SS, flow                               +22.7 ps           +21.2 ps           -1.5 ps
global route, edges over capacity                  3                  5                  +2 (+66.7%)
=================================================  =================  =================  =================

The repair after the tree added 56 and 32 cells for setup in place of 2,826 and 1,951, and the
placed cells fell by 2,983 and 2,506. Setup after routing stayed met at SS in the flow's report
(+15.2 ps in 019b against +18.1 ps in 018b). The repair after global route did more of the work
(345 in place of 193 buffers in 019a), and more cells stayed SLVT, since the failing paths were
mended by threshold before size: 7,933 SLVT cells in 019a against 6,648, which costs leakage at
SS (idle run at SS +0.09 mW in 019a, -0.02 mW in 019b). In every later run the narrower repair added between 0 and 56 cells and, where a port path it
could not mend was the worst, stopped at once, so in effect setup is repaired after global route,
on routing parasitics, rather than after the tree. We keep the narrower repair, since it meets
the cell target and the workload power target, and the SLVT cells are handled by the recovery
after global route (see the record of the leakage recovery).

The scan enable tree split its 21,135 loads by halving down to groups of at most 24, which gave
1,024 groups of about 21 loads. With groups of at most 48, the same halving gives 512 groups of
about 41, each driven by a BUFx6f, and 16 BUFx12f above them: 528 buffers in place of 1,092. An
upper net of the BUFx4 tree had reached 320.6 ps of slew at SS against the kit's 320 ps in a
sign-off run of 016b.

Not tried: the floorplan's own setup repair, with ideal clocks, was left as it stands (317
buffers in 1.0, against a worst slack of -10 ps).
