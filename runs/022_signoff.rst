Whole sign-off of release 1.1
=============================

Run 022 was ``make signoff RECORD=1`` (eight flow threads, twelve sign-off jobs) on a clean clone of
commit 38d6b2e. Make first rebuilt the 1.0 layout from commit 5d9fdda (``make release-1.0``, final
DEF ``f7e9c409361d`` as 1.0's), then the 1.1 layout (final DEF ``96b932fc6046``), in 59 minutes
in all::

    PASS  frozen       4 of 4 items passed, 346 s
    PASS  slack        36 of 36 items passed, 399 s
    PASS  clocks       16 of 16 items passed, 1854 s
    PASS  drc          3 of 3 items passed, 1942 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dnr_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +24.2 ps at SS (1.0: +15.5 ps) and hold +9.0 ps at FF (1.0: +9.8 ps) and +23.1 ps at
SS; clock slew is 32.8 ps, static drop 0.92% (6.4 mV, estimate), DRC clean on the 145 of 722
windows that the command samples, and the router left no violation. The frozen check found the
ports, pins, pin order and outline equal to 1.0's. The own checks passed 14 of 14 (scan shift of
16 chains of 236 to 1,341 flops, SLVT share 6.28%, gated flops 99.48%, power ratios), and the
views read back within 1.11 ps at SS and 0.63 ps at FF, with 3 of 3 bad inputs failing.

The worst setup ends are register paths inside the temporal unit and lane 0's reciprocal
(``make worst-paths``: 21.4 ps to 25.8 ps on sign-off's parasitics), and the worst hold ends are
scan inputs at 9.0 to 9.3 ps, the routed repair's margin. ``make hold-gap`` on this layout gives
the margins that ``flow/config.mk`` holds, derived on 1.0: the 1% gap after the tree is 5.1 ps
(scan inputs) and 6.0 ps (data inputs), and the worst gap after routing 7.2 ps, so 6 ps and 9 ps.

Release 1.0 (run 015, its power from the own check on a rebuild of 5d9fdda) against this run:

=================================================  =================  =================  ==================
figure                                             1.0 (run 015)      1.1 (run 022)      change
=================================================  =================  =================  ==================
DEF (sha256 prefix)                                ``f7e9c409361d``   ``96b932fc6046``
placed cells (macros and physical cells left out)  138,767            129,965            -8,802 (-6.3%)
synthesized cells                                  111,443            112,510            +1,067 (+1.0%)
hold buffers (hold*)                               10,757             6,078              -4,679 (-43.5%)
repair buffers (rebuffer*)                         9,296              6,010              -3,286 (-35.3%)
remapped cells (remap*)                            1,977              667                -1,310 (-66.3%)
slew buffers (load_slew*)                          102                449                +347 (+340.2%)
clock tree buffers (clkbuf_*)                      3,255              2,751              -504 (-15.5%)
SRAM clock and lead delay buffers                  80                 36                 -44 (-55.0%)
clock mend buffers (clock_mend*)                   64                 66                 +2 (+3.1%)
scan enable buffers                                1,092              528                -564 (-51.6%)
port buffers (input*, output*)                     701                870                +169 (+24.1%)
hold buffers driving a scan input directly         5,624              242                -5,382 (-95.7%)
hold buffers driving a data input directly         1,997              2,167              +170 (+8.5%)
hold buffers driving a macro input directly        0                  1                  +1
hold buffers chained behind a hold buffer          3,437              3,681              +244 (+7.1%)
  of which ending at scan inputs                   1,841              166                -1,675 (-91.0%)
  of which ending at data inputs                   1,489              3,510              +2,021 (+135.7%)
  of which ending at macro inputs                  0                  0                  0
  of which ending at several kinds                 107                5                  -102 (-95.3%)
LVT cells                                          50,323 (36.3%)     31,219 (24.0%)     -19,104 (-38.0%)
RVT cells                                          83,491 (60.2%)     90,586 (69.7%)     +7,095 (+8.5%)
SLVT cells                                         4,953 (3.6%)       8,160 (6.3%)       +3,207 (+64.7%)
LVT flops                                          2,092 (10.3%)      1,523 (7.5%)       -569 (-27.2%)
LVT cells in the clock network                     4,192 (100.0%)     3,646 (100.0%)     -546 (-13.0%)
LVT cells elsewhere                                44,039 (38.6%)     26,050 (24.6%)     -17,989 (-40.8%)
clock buffers                                      3,399              2,853              -546 (-16.1%)
leaf buffers (clkbuf_leaf_*)                       2,387              1,924              -463 (-19.4%)
registers per leaf buffer                          8.52               10.57              +2.05 (+24.1%)
clock pins on a leaf net, mean                     6.58               5.25               -1.33 (-20.2%)
clock pins on a leaf net, most                     30                 18                 -12 (-40.0%)
clk tree depth in buffers and gates                14                 13                 -1 (-7.1%)
clock gates                                        793                793                0
registers per clock gate, mean                     26.01              26.01              0
registers per clock gate, most                     217                217                0
clock gate to its sinks' centroid, mean            7.3 um             4.3 um             -2.9 um (-40.6%)
clock gate to its sinks' centroid, most            84.3 um            63.1 um            -21.2 um (-25.1%)
clk insertion delay at SS, flow (min to max)       256.2 to 497.5 ps  249.8 to 521.2 ps
clk skew at SS, flow                               241.3 ps           271.4 ps           +30.1 ps
clock network power, workload at TT                9.117 mW           7.582 mW           -1.535 mW (-16.8%)
clock network power, workload at SS                7.601 mW           6.249 mW           -1.352 mW (-17.8%)
standard-cell power, idle at TT                    1.322 mW           0.977 mW           -0.345 mW (-26.1%)
standard-cell power, quarter rate at TT            5.880 mW           5.195 mW           -0.685 mW (-11.7%)
standard-cell power, workload at TT                20.438 mW          18.666 mW          -1.772 mW (-8.7%)
standard-cell power, idle at SS                    2.293 mW           1.935 mW           -0.358 mW (-15.6%)
standard-cell power, quarter rate at SS            6.211 mW           5.586 mW           -0.625 mW (-10.1%)
standard-cell power, workload at SS                17.707 mW          16.194 mW          -1.513 mW (-8.5%)
idle / workload at TT                              6.5%               5.2%               -1.2 points
idle / workload at SS                              13.0%              11.9%              -1.0 points
quarter rate / workload at TT                      28.8%              27.8%              -0.9 points
quarter rate / workload at SS                      35.1%              34.5%              -0.6 points
standard-cell leakage at SS, idle run              1.340 mW           1.265 mW           -0.075 mW (-5.6%)
setup WNS at SS, flow                              +8.5 ps            +16.9 ps           +8.4 ps
hold WNS at FF, flow                               +12.1 ps           +9.2 ps            -2.9 ps
hold WNS at SS, flow                               +22.1 ps           +23.6 ps           +1.5 ps
setup WNS, sign-off                                missing            +24.2 ps
hold WNS, sign-off                                 missing            +9.0 ps
global route, edges over capacity                  0                  7                  +7
=================================================  =================  =================  ==================

The sign-off rows of 1.0 are in ``runs/015_release.rst`` (+15.5 ps, +9.8 ps). Global route ends
with 7 edges one track over the derated capacity, each with free tracks, where 1.0 ended with none;
detailed routing is clean.

Of release 1.1's own targets, the placed cells (129,965, at most 130,000) are met, and setup keeps
more than 1.0's margin. Two are not met and stand in ``signoff/pending``: the workload power at TT
is 18.67 mW against 18.4 mW (the candidates 020a and 020b met it at 17.91 and 18.21 mW, before the
pins of 1.0 were kept; this layout's tree has 1,924 leaf buffers against 1,497 and draws 0.52 mW
more), and the idle ratio at SS is 11.9% against 10% (run 020). The data-path hold buffers rose by
2,191: counted by the end each chain pads, 3,514 hold buffers end at the ingress capture
registers (1.0: 1,457), whose data come from the ports with budgets counted from the mean clock
arrival. Not yet examined: how far those registers are clocked after the mean in this tree, which
is where the next cells and power are.

Clock network
-------------

``make clock-power`` splits the clock network's power in the workload at TT (own check's
activity, extracted parasitics) by role, master and the clock gates ahead of each cell. Most of
the saving is the leaf buffers' internal power, from BUFx12 to BUFx6f; the leaf nets' capacitance
is three quarters register clock pins, which no tree removes. The upper tree, 699 buffers between
the root, the block gate and the 793 fine-grained gates, now draws most of the network's power.
The clock insertion delay and skew are in the table above (flow's figures at SS) and in
``doc/integration.rst`` (sign-off's parasitics at every corner).

=============================================  ================  ================  ====================
figure                                         1.0               1.1 (run 022)     change
=============================================  ================  ================  ====================
DEF (sha256 prefix)                            ``f7e9c409361d``  ``96b932fc6046``
standard-cell power                            20.438 mW         18.666 mW         -1.772 mW (-8.7%)
clock network power                            9.117 mW          7.582 mW          -1.535 mW (-16.8%)
  internal                                     5.302 mW          4.080 mW          -1.222 mW (-23.0%)
  switching                                    3.790 mW          3.485 mW          -0.305 mW (-8.0%)
  leakage                                      0.024 mW          0.016 mW          -0.008 mW (-32.2%)
clock network share of standard-cell power     44.6%             40.6%             -4.0 points
clock network cells                            4,192             3,646             -546 (-13.0%)
leaf buffers (drive registers), cells          2,469             2,146             -323 (-13.1%)
leaf buffers (drive registers), power          3.710 mW          2.509 mW          -1.200 mW (-32.4%)
upper buffers, cells                           922               699               -223 (-24.2%)
upper buffers, power                           4.743 mW          4.413 mW          -0.330 mW (-6.9%)
SRAM clock buffers (drive macros only), cells  8                 8                 0
SRAM clock buffers (drive macros only), power  0.083 mW          0.083 mW          -0.000 mW (-0.0%)
clock gates, cells                             793               793               0
clock gates, power                             0.581 mW          0.576 mW          -0.005 mW (-0.8%)
behind 0 clock gates, cells                    215               190               -25 (-11.6%)
behind 0 clock gates, power                    1.095 mW          0.742 mW          -0.353 mW (-32.2%)
behind 1 clock gate, cells                     1,405             1,276             -129 (-9.2%)
behind 1 clock gate, power                     4.087 mW          4.060 mW          -0.027 mW (-0.7%)
behind 2 clock gates, cells                    2,572             2,180             -392 (-15.2%)
behind 2 clock gates, power                    3.935 mW          2.779 mW          -1.155 mW (-29.4%)
BUFx12_ASAP7_75t_L, cells                      2,076             154               -1,922 (-92.6%)
BUFx12_ASAP7_75t_L, power                      3.963 mW          1.278 mW          -2.685 mW (-67.8%)
BUFx12f_ASAP7_75t_L, cells                     631               233               -398 (-63.1%)
BUFx12f_ASAP7_75t_L, power                     2.819 mW          2.359 mW          -0.460 mW (-16.3%)
BUFx16f_ASAP7_75t_L, cells                     559               707               +148 (+26.5%)
BUFx16f_ASAP7_75t_L, power                     1.699 mW          1.996 mW          +0.296 mW (+17.4%)
BUFx4f_ASAP7_75t_L, cells                      64                66                +2 (+3.1%)
BUFx4f_ASAP7_75t_L, power                      0.007 mW          0.007 mW          -0.000 mW (-0.3%)
BUFx6f_ASAP7_75t_L, cells                      69                1,693             +1,624 (+2353.6%)
BUFx6f_ASAP7_75t_L, power                      0.048 mW          1.367 mW          +1.319 mW (+2772.9%)
ICGx1_ASAP7_75t_L, cells                       793               793               0
ICGx1_ASAP7_75t_L, power                       0.581 mW          0.576 mW          -0.005 mW (-0.8%)
leaf nets                                      2,469             2,146             -323 (-13.1%)
registers per leaf net, mean                   8.24              9.48              +1.24 (+15.1%)
leaf net wire capacitance (pF)                 5.40              3.80              -1.60 (-29.6%)
leaf net pin capacitance (pF)                  9.74              9.75              +0.01 (+0.1%)
wire share of leaf net capacitance             35.7%             28.1%             -7.6 points
leaf net wire capacitance, mean (fF)           2.19              1.77              -0.41 (-19.0%)
leaf net pin capacitance, mean (fF)            3.94              4.54              +0.60 (+15.1%)
leaf net capacitance, most (fF)                25.36             24.56             -0.80 (-3.1%)
leaf buffers' switching power                  1.198 mW          1.101 mW          -0.097 mW (-8.1%)
  on leaf wire, by capacitance                 0.389 mW          0.292 mW          -0.097 mW (-24.9%)
  on leaf pins, by capacitance                 0.809 mW          0.809 mW          -0.000 mW (-0.0%)
clock gates                                    793               793               0
clock gate to its sinks' centroid, mean        7.3 um            4.3 um            -2.9 um (-40.5%)
clock gate to its sinks' centroid, median      2.9 um            1.5 um            -1.4 um (-47.4%)
clock gate to its sinks' centroid, most        84.3 um           63.1 um           -21.2 um (-25.1%)
clock gates more than 20 um from their sinks   59                38                -21 (-35.6%)
=============================================  ================  ================  ====================

A leaf net's wire capacitance is its D_NET total in the extraction, ground and coupling, which holds
no pin part (PIN_CAP NONE). Its pin capacitance is the sum of the TT Liberty capacitance of every
load pin. Switching power is split between them in that ratio, net by net.
