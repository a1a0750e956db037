Clock tree power
================

In the sustained workload at TT, release 1.0's clock network took 9.12 of the 20.44 mW of
standard-cell power. We split it by instance (the power tool's report for each clock cell, on the
own check's workload activity with extracted parasitics, TT Liberty):

==========================================  =====  =============  ==============  ===========
clock cells of 1.0                          count  internal (mW)  switching (mW)  total (mW)
==========================================  =====  =============  ==============  ===========
leaf buffers (drive registers), BUFx12      1,870  1.894          0.706           2.611
leaf buffers, BUFx16f                       168    0.338          0.351           0.691
leaf buffers, BUFx12f                       307    0.220          0.124           0.347
upper buffers, BUFx12f                      324    1.070          1.400           2.472
upper buffers, BUFx12                       203    0.815          0.510           1.326
upper buffers, BUFx16f                      391    0.499          0.506           1.009
clock gates (ICGx1)                         793    0.407          0.172           0.581
==========================================  =====  =============  ==============  ===========

The switching column is that of the net each cell drives, so the leaf rows hold the clock pins of
the 20,342 registers and the upper rows the inputs of the buffers and gates below (2.44 fF for a
BUFx12f or BUFx16f, 1.25 fF for a BUFx12, 2.06 fF for a clock gate). The leaf buffers drove 6.6
clock pins each on average: the tree builder clustered the registers of each clock gate apart,
and a gate's registers lay spread, 7.3 um from the gate on average and up to 84 um. In the idle
run at TT the network still took 1.11 mW: 127 buffers, all BUFx12, BUFx12f or BUFx16f, stay
clocked to reach 88 clock gates and 105 registers outside the block gate (ingress, sequencer,
egress and ring node).

Four trees were tried after the scan order of run 016b, which pulls each gate's registers together
and had already taken the network to 7.47 mW (1,407 leaves, 49.2 mm of tree wire).

- 018a: smaller buffers allowed at every level (BUFx4f to BUFx12f), BUFx4f, BUFx6f or BUFx8 at the
  leaves, and a 75 ps slew limit at the registers. The tree builder then cut the clusters to meet
  the limit: 2,400 leaves, 6,487 hold buffers and 7.56 mW. Rejected.
- 018b: BUFx6f at every leaf, nothing else changed (with the recovery of 017c and the hold margins
  of release 1.1). Its input takes half the capacitance of a BUFx12f or BUFx16f and its switching
  about half the internal energy of a BUFx12. The tree's skew fell from 210 to 74 ps (the tree
  builder's figure), and with it the setup repair after the tree.
- 018c: the whole clock network RVT, with BUFx6f leaves, on the flow of 019b. It leaked 0.12 mW
  less in the idle run at SS, but RVT buffers switch slower and draw more internal power: the
  network took 0.88 mW more in the workload at TT, the insertion delay grew by 100 ps at its
  latest, and 2,279 more hold buffers were needed. Rejected. This run also had the scan enable
  tree of 019, so its placement differs from 019b's.
- 018d: BUFx8 (0.88 fF at its input) allowed on the upper levels as well, with the flow of
  run 020a otherwise, to make the part of the tree that stays clocked in the idle run cheaper.
  The tree builder's skew rose from 81 to 101 ps, 735 more hold buffers were needed, and the
  idle run at SS drew 0.2 mW more. Rejected.

018a against 016b:

=================================================  =================  =================  ==================
figure                                             016b               018a               change
=================================================  =================  =================  ==================
placed cells (macros and physical cells left out)  131,761            133,272            +1,511 (+1.1%)
hold buffers (hold*)                               4,974              6,487              +1,513 (+30.4%)
clock tree buffers (clkbuf_*)                      2,169              3,035              +866 (+39.9%)
LVT cells                                          46,240 (35.1%)     33,283 (25.0%)     -12,957 (-28.0%)
RVT cells                                          80,909 (61.4%)     91,217 (68.4%)     +10,308 (+12.7%)
SLVT cells                                         4,612 (3.5%)       8,772 (6.6%)       +4,160 (+90.2%)
clock buffers                                      2,332              3,113              +781 (+33.5%)
leaf buffers (clkbuf_leaf_*)                       1,407              2,056              +649 (+46.1%)
registers per leaf buffer                          14.46              9.89               -4.57 (-31.6%)
clock pins on a leaf net, mean                     7.31               5.31               -2.00 (-27.4%)
clk tree depth in buffers and gates                13                 15                 +2 (+15.4%)
clock gate to its sinks' centroid, mean            5.4 um             4.6 um             -0.8 um (-14.5%)
clock gate to its sinks' centroid, most            67.8 um            65.9 um            -1.9 um (-2.7%)
clk insertion delay at SS, flow (min to max)       233.4 to 483.3 ps  237.0 to 568.7 ps
clk skew at SS, flow                               249.8 ps           331.7 ps           +81.9 ps
clock network power, workload at TT                7.474 mW           7.563 mW           +0.089 mW (+1.2%)
clock network power, workload at SS                6.197 mW           6.219 mW           +0.022 mW (+0.4%)
standard-cell power, idle at TT                    0.998 mW           0.931 mW           -0.067 mW (-6.7%)
standard-cell power, workload at TT                18.565 mW          18.746 mW          +0.180 mW (+1.0%)
standard-cell power, idle at SS                    1.881 mW           1.924 mW           +0.042 mW (+2.3%)
standard-cell power, workload at SS                16.042 mW          16.297 mW          +0.255 mW (+1.6%)
idle / workload at TT                              5.4%               5.0%               -0.4 points
idle / workload at SS                              11.7%              11.8%              +0.1 points
standard-cell leakage at SS, idle run              1.177 mW           1.298 mW           +0.121 mW (+10.3%)
setup WNS at SS, flow                              +8.1 ps            +0.8 ps            -7.3 ps
hold WNS at FF, flow                               +12.1 ps           +12.2 ps           +0.1 ps
hold WNS at SS, flow                               +30.1 ps           +27.2 ps           -2.9 ps
global route, edges over capacity                  0                  2                  +2
=================================================  =================  =================  ==================

018b against 017b (same placement):

=================================================  =================  =================  =================
figure                                             017b               018b               change
=================================================  =================  =================  =================
placed cells (macros and physical cells left out)  131,767            131,904            +137 (+0.1%)
hold buffers (hold*)                               4,980              5,601              +621 (+12.5%)
clock tree buffers (clkbuf_*)                      2,169              2,376              +207 (+9.5%)
LVT cells                                          27,966 (21.2%)     30,486 (23.1%)     +2,520 (+9.0%)
RVT cells                                          97,153 (73.7%)     93,508 (70.9%)     -3,645 (-3.8%)
SLVT cells                                         6,648 (5.0%)       7,910 (6.0%)       +1,262 (+19.0%)
clock buffers                                      2,332              2,492              +160 (+6.9%)
leaf buffers (clkbuf_leaf_*)                       1,407              1,670              +263 (+18.7%)
registers per leaf buffer                          14.46              12.18              -2.28 (-15.8%)
clock pins on a leaf net, mean                     7.31               6.33               -0.98 (-13.4%)
clk tree depth in buffers and gates                13                 14                 +1 (+7.7%)
clock gate to its sinks' centroid, mean            5.4 um             4.3 um             -1.1 um (-20.1%)
clock gate to its sinks' centroid, most            67.8 um            64.7 um            -3.0 um (-4.5%)
clk insertion delay at SS, flow (min to max)       233.4 to 476.8 ps  251.9 to 500.9 ps
clk skew at SS, flow                               243.3 ps           249.0 ps           +5.7 ps
clock network power, workload at TT                7.473 mW           7.319 mW           -0.154 mW (-2.1%)
clock network power, workload at SS                6.196 mW           6.014 mW           -0.183 mW (-3.0%)
standard-cell power, idle at TT                    0.996 mW           1.045 mW           +0.049 mW (+4.9%)
standard-cell power, workload at TT                18.506 mW          18.416 mW          -0.090 mW (-0.5%)
standard-cell power, idle at SS                    1.805 mW           1.920 mW           +0.115 mW (+6.4%)
standard-cell power, workload at SS                15.890 mW          15.931 mW          +0.041 mW (+0.3%)
idle / workload at TT                              5.4%               5.7%               +0.3 points
idle / workload at SS                              11.4%              12.1%              +0.7 points
standard-cell leakage at SS, idle run              1.100 mW           1.189 mW           +0.089 mW (+8.1%)
setup WNS at SS, flow                              +0.7 ps            +18.1 ps           +17.4 ps
hold WNS at FF, flow                               +12.1 ps           +9.0 ps            -3.1 ps
hold WNS at SS, flow                               +29.6 ps           +22.7 ps           -6.9 ps
global route, edges over capacity                  0                  3                  +3
=================================================  =================  =================  =================

018c against 019b:

=================================================  =================  =================  ==================
figure                                             019b               018c               change
=================================================  =================  =================  ==================
placed cells (macros and physical cells left out)  129,398            131,025            +1,627 (+1.3%)
hold buffers (hold*)                               5,355              7,634              +2,279 (+42.6%)
clock tree buffers (clkbuf_*)                      2,376              2,370              -6 (-0.3%)
LVT cells                                          30,398 (23.5%)     27,354 (20.9%)     -3,044 (-10.0%)
RVT cells                                          90,858 (70.2%)     95,454 (72.9%)     +4,596 (+5.1%)
SLVT cells                                         8,142 (6.3%)       8,217 (6.3%)       +75 (+0.9%)
clock buffers                                      2,492              2,469              -23 (-0.9%)
leaf buffers (clkbuf_leaf_*)                       1,670              1,578              -92 (-5.5%)
registers per leaf buffer                          12.18              12.89              +0.71 (+5.8%)
clock pins on a leaf net, mean                     6.33               6.40               +0.07 (+1.1%)
clk tree depth in buffers and gates                14                 14                 0
clock gate to its sinks' centroid, mean            4.2 um             4.5 um             +0.2 um (+5.0%)
clock gate to its sinks' centroid, most            64.5 um            67.2 um            +2.7 um (+4.1%)
clk insertion delay at SS, flow (min to max)       256.5 to 504.4 ps  278.4 to 608.5 ps
clk skew at SS, flow                               248.0 ps           330.1 ps           +82.1 ps
clock network power, workload at TT                7.323 mW           8.201 mW           +0.878 mW (+12.0%)
clock network power, workload at SS                6.016 mW           6.463 mW           +0.447 mW (+7.4%)
standard-cell power, idle at TT                    1.042 mW           1.179 mW           +0.137 mW (+13.1%)
standard-cell power, workload at TT                18.370 mW          19.356 mW          +0.986 mW (+5.4%)
standard-cell power, idle at SS                    1.900 mW           1.876 mW           -0.025 mW (-1.3%)
standard-cell power, workload at SS                15.876 mW          16.414 mW          +0.539 mW (+3.4%)
idle / workload at TT                              5.7%               6.1%               +0.4 points
idle / workload at SS                              12.0%              11.4%              -0.5 points
standard-cell leakage at SS, idle run              1.169 mW           1.047 mW           -0.122 mW (-10.4%)
setup WNS at SS, flow                              +15.2 ps           +11.1 ps           -4.1 ps
hold WNS at FF, flow                               +9.1 ps            +9.1 ps            0
hold WNS at SS, flow                               +21.2 ps           +23.5 ps           +2.3 ps
global route, edges over capacity                  5                  2                  -3 (-60.0%)
=================================================  =================  =================  ==================

018d against 020a:

=================================================  =================  =================  ==================
figure                                             020a               018d               change
=================================================  =================  =================  ==================
placed cells (macros and physical cells left out)  129,431            130,440            +1,009 (+0.8%)
hold buffers (hold*)                               5,530              6,265              +735 (+13.3%)
clock tree buffers (clkbuf_*)                      2,181              2,627              +446 (+20.4%)
hold buffers driving a scan input directly         229                277                +48 (+21.0%)
hold buffers driving a data input directly         2,027              2,791              +764 (+37.7%)
hold buffers driving a macro input directly        0                  0                  0
hold buffers chained behind a hold buffer          3,284              3,212              -72 (-2.2%)
LVT cells                                          30,155 (23.3%)     31,584 (24.2%)     +1,429 (+4.7%)
RVT cells                                          90,623 (70.0%)     89,872 (68.9%)     -751 (-0.8%)
SLVT cells                                         8,653 (6.7%)       8,984 (6.9%)       +331 (+3.8%)
clock buffers                                      2,322              2,737              +415 (+17.9%)
leaf buffers (clkbuf_leaf_*)                       1,488              1,780              +292 (+19.6%)
registers per leaf buffer                          13.67              11.43              -2.24 (-16.4%)
clock pins on a leaf net, mean                     6.66               5.64               -1.02 (-15.3%)
clk tree depth in buffers and gates                14                 15                 +1 (+7.1%)
clock gate to its sinks' centroid, mean            4.5 um             4.5 um             +0.0 um (+0.4%)
clock gate to its sinks' centroid, most            67.0 um            65.9 um            -1.1 um (-1.6%)
clk insertion delay at SS, flow (min to max)       239.4 to 506.1 ps  247.7 to 540.2 ps
clk skew at SS, flow                               266.6 ps           292.5 ps           +25.9 ps
clock network power, workload at TT                6.812 mW           7.165 mW           +0.353 mW (+5.2%)
clock network power, workload at SS                5.601 mW           5.908 mW           +0.307 mW (+5.5%)
standard-cell power, idle at TT                    0.919 mW           1.161 mW           +0.242 mW (+26.3%)
standard-cell power, workload at TT                17.907 mW          18.287 mW          +0.380 mW (+2.1%)
standard-cell power, idle at SS                    1.880 mW           2.083 mW           +0.203 mW (+10.8%)
standard-cell power, workload at SS                15.590 mW          15.906 mW          +0.316 mW (+2.0%)
idle / workload at TT                              5.1%               6.3%               +1.2 points
idle / workload at SS                              12.1%              13.1%              +1.0 points
standard-cell leakage at SS, idle run              1.262 mW           1.265 mW           +0.003 mW (+0.3%)
setup WNS at SS, flow                              +18.8 ps           +15.2 ps           -3.6 ps
hold WNS at FF, flow                               +9.1 ps            +9.1 ps            0
hold WNS at SS, flow                               +12.4 ps           +22.6 ps           +10.2 ps
global route, edges over capacity                  3                  3                  0
=================================================  =================  =================  ==================

The BUFx6f leaves are kept, on an LVT tree. The clock gates were left where the placer put them,
now 4 um from their registers' centre on average, since gate and registers move together with the
scan order. The SRAM lead scheme and its routed ECO are unchanged: the lead delay buffers now skip
registers on port paths (see run 016).
