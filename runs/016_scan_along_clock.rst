Scan chains along the clock tree
================================

Release 1.0 stitched its 16 scan chains by location, in a serpentine through bands of the core,
before the clock tree existed. Neighbouring flops then often sat behind different clock gates or
leaf buffers, whose registers lay up to 154 ps apart by the tree builder's timing, and hold
repair padded the shift paths: 7,164 hold buffers ended only at scan inputs, and 408 more at a
scan and a data input.

Two runs changed the order, each at seven threads from the commit of release 1.0 (7212d65) with
the scripts named. Their power comes from the own power check's idle and workload runs on the
routed netlist, with extracted parasitics. The quarter-rate run was left out of these trials, so
its rows are too.

- Run 016a stitched the chains again after the tree (``flow/scan_restitch.tcl``, called from
  ``flow/post_cts.tcl`` ahead of timing repair). Flops are grouped by their leaf net, the leaves
  of one clock gate follow each other, and the gates follow a serpentine
  (``flow/scan_order.tcl``). The 16 chains keep their ports and lengths (15 of 1,340 or 1,341
  flops and the 236 ``ring_clk`` flops), and a synchronizer's first stage still ends no chain.
- Run 016b also ordered the first stitch, after global placement, by clock gate. The scan nets
  then pull the flops of one gate together, which the tree builder turns into fewer and fuller
  leaves.

The hold buffers at scan inputs fell by 94%, which was the aim. Grouping by gate at placement
took the leaf buffers from 2,387 to 1,407 and the tree's wire from 78.1 to 49.2 mm (the tree
builder's report), and with them 18% of the clock network's power and 9% of the standard-cell
workload power at TT. Both orders are kept.

016a against release 1.0:

=================================================  =================  =================  ==================
figure                                             1.0                016a               change
=================================================  =================  =================  ==================
placed cells (macros and physical cells left out)  138,767            132,460            -6,307 (-4.5%)
hold buffers (hold*)                               10,757             5,222              -5,535 (-51.5%)
repair buffers (rebuffer*)                         9,296              8,877              -419 (-4.5%)
remapped cells (remap*)                            1,977              725                -1,252 (-63.3%)
clock tree buffers (clkbuf_*)                      3,255              3,255              0
scan enable buffers                                1,092              1,092              0
hold buffers driving a scan input directly         5,624              344                -5,280 (-93.9%)
hold buffers driving a data input directly         1,997              2,545              +548 (+27.4%)
hold buffers driving a macro input directly        0                  0                  0
hold buffers chained behind a hold buffer          3,437              2,343              -1,094 (-31.8%)
  of which ending at scan inputs                   1,841              135                -1,706 (-92.7%)
  of which ending at data inputs                   1,489              2,204              +715 (+48.0%)
  of which ending at macro inputs                  0                  0                  0
  of which ending at several kinds                 107                4                  -103 (-96.3%)
LVT cells                                          50,323 (36.3%)     47,987 (36.2%)     -2,336 (-4.6%)
RVT cells                                          83,491 (60.2%)     79,542 (60.0%)     -3,949 (-4.7%)
SLVT cells                                         4,953 (3.6%)       4,931 (3.7%)       -22 (-0.4%)
LVT flops                                          2,092 (10.3%)      2,022 (9.9%)       -70 (-3.3%)
LVT cells elsewhere                                44,039 (38.6%)     41,773 (38.7%)     -2,266 (-5.1%)
clock buffers                                      3,399              3,399              0
leaf buffers (clkbuf_leaf_*)                       2,387              2,387              0
registers per leaf buffer                          8.52               8.52               0
clock pins on a leaf net, mean                     6.58               6.58               0
clk tree depth in buffers and gates                14                 14                 0
clock gate to its sinks' centroid, mean            7.3 um             7.3 um             +0.0 um (+0.1%)
clock gate to its sinks' centroid, most            84.3 um            84.0 um            -0.3 um (-0.3%)
clk insertion delay at SS, flow (min to max)       256.2 to 497.5 ps  259.4 to 496.8 ps
clk skew at SS, flow                               241.3 ps           237.4 ps           -3.9 ps
clock network power, workload at TT                9.117 mW           9.115 mW           -0.002 mW (-0.0%)
clock network power, workload at SS                7.601 mW           7.599 mW           -0.002 mW (-0.0%)
standard-cell power, idle at TT                    1.322 mW           1.323 mW           +0.001 mW (+0.1%)
standard-cell power, workload at TT                20.438 mW          20.413 mW          -0.025 mW (-0.1%)
standard-cell power, idle at SS                    2.293 mW           2.259 mW           -0.034 mW (-1.5%)
standard-cell power, workload at SS                17.707 mW          17.658 mW          -0.049 mW (-0.3%)
idle / workload at TT                              6.5%               6.5%               +0.0 points
idle / workload at SS                              13.0%              12.8%              -0.2 points
standard-cell leakage at SS, idle run              1.340 mW           1.302 mW           -0.038 mW (-2.8%)
setup WNS at SS, flow                              +8.5 ps            +8.9 ps            +0.4 ps
hold WNS at FF, flow                               +12.1 ps           +12.0 ps           -0.1 ps
hold WNS at SS, flow                               +22.1 ps           +23.2 ps           +1.1 ps
global route, edges over capacity                  0                  1                  +1
=================================================  =================  =================  ==================

016b against 016a:

=================================================  =================  =================  ==================
figure                                             016a               016b               change
=================================================  =================  =================  ==================
placed cells (macros and physical cells left out)  132,460            131,761            -699 (-0.5%)
hold buffers (hold*)                               5,222              4,974              -248 (-4.7%)
repair buffers (rebuffer*)                         8,877              9,130              +253 (+2.9%)
remapped cells (remap*)                            725                2,007              +1,282 (+176.8%)
clock tree buffers (clkbuf_*)                      3,255              2,169              -1,086 (-33.4%)
scan enable buffers                                1,092              1,092              0
hold buffers driving a scan input directly         344                314                -30 (-8.7%)
hold buffers driving a data input directly         2,545              2,464              -81 (-3.2%)
hold buffers driving a macro input directly        0                  4                  +4
hold buffers chained behind a hold buffer          2,343              2,205              -138 (-5.9%)
  of which ending at scan inputs                   135                148                +13 (+9.6%)
  of which ending at data inputs                   2,204              2,052              -152 (-6.9%)
  of which ending at macro inputs                  0                  0                  0
  of which ending at several kinds                 4                  5                  +1 (+25.0%)
LVT cells                                          47,987 (36.2%)     46,240 (35.1%)     -1,747 (-3.6%)
RVT cells                                          79,542 (60.0%)     80,909 (61.4%)     +1,367 (+1.7%)
SLVT cells                                         4,931 (3.7%)       4,612 (3.5%)       -319 (-6.5%)
LVT flops                                          2,022 (9.9%)       2,017 (9.9%)       -5 (-0.2%)
LVT cells elsewhere                                41,773 (38.7%)     41,098 (38.0%)     -675 (-1.6%)
clock buffers                                      3,399              2,332              -1,067 (-31.4%)
leaf buffers (clkbuf_leaf_*)                       2,387              1,407              -980 (-41.1%)
registers per leaf buffer                          8.52               14.46              +5.94 (+69.7%)
clock pins on a leaf net, mean                     6.58               7.31               +0.73 (+11.1%)
clk tree depth in buffers and gates                14                 13                 -1 (-7.1%)
clock gate to its sinks' centroid, mean            7.3 um             5.4 um             -1.9 um (-26.1%)
clock gate to its sinks' centroid, most            84.0 um            67.8 um            -16.3 um (-19.4%)
clk insertion delay at SS, flow (min to max)       259.4 to 496.8 ps  233.4 to 483.3 ps
clk skew at SS, flow                               237.4 ps           249.8 ps           +12.4 ps
clock network power, workload at TT                9.115 mW           7.474 mW           -1.641 mW (-18.0%)
clock network power, workload at SS                7.599 mW           6.197 mW           -1.402 mW (-18.5%)
standard-cell power, idle at TT                    1.323 mW           0.998 mW           -0.325 mW (-24.6%)
standard-cell power, workload at TT                20.413 mW          18.565 mW          -1.847 mW (-9.0%)
standard-cell power, idle at SS                    2.259 mW           1.881 mW           -0.378 mW (-16.7%)
standard-cell power, workload at SS                17.658 mW          16.042 mW          -1.616 mW (-9.1%)
idle / workload at TT                              6.5%               5.4%               -1.1 points
idle / workload at SS                              12.8%              11.7%              -1.1 points
standard-cell leakage at SS, idle run              1.302 mW           1.177 mW           -0.126 mW (-9.7%)
setup WNS at SS, flow                              +8.9 ps            +8.1 ps            -0.8 ps
hold WNS at FF, flow                               +12.0 ps           +12.1 ps           +0.1 ps
hold WNS at SS, flow                               +23.2 ps           +30.1 ps           +6.9 ps
global route, edges over capacity                  1                  0                  -1 (-100.0%)
=================================================  =================  =================  ==================

The hold buffers at data inputs rose by 548 in 016a, since the hold buffers of 1.0 that served a
scan and a data input at once went with the scan order. The data-path hold buffers are the larger
share now: see the record of the clock tree for where they sit.

Left unchecked in these runs: sign-off. A slack, clock and electrical run of sign-off on 016b
(six jobs) passed slack (setup +13.9 ps, hold +9.3 ps) but failed clocks, with one channel
register on a port path clocked 100 ps after the mean arrival behind an SRAM lead delay buffer
(limit 47 ps), and electrical, with three upper nets of the scan enable tree at 320.6 ps of slew
at SS (limit 320 ps). Both are mended in the flow of release 1.1: the lead delay buffers skip
registers on port paths, and the scan enable tree's upper levels are BUFx12f.
