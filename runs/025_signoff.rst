=================================================  =================  =================  ==================
figure                                             1.1 (run 022)      run 025            change
=================================================  =================  =================  ==================
DEF (sha256 prefix)                                ``96b932fc6046``   ``fe70c88ff3a0``
placed cells (macros and physical cells left out)  129,965            128,074            -1,891 (-1.5%)
synthesized cells                                  112,510            112,003            -507 (-0.5%)
hold buffers (hold*)                               6,078              5,620              -458 (-7.5%)
repair buffers (rebuffer*)                         6,010              6,010              0
remapped cells (remap*)                            667                1,195              +528 (+79.2%)
slew buffers (load_slew*)                          449                434                -15 (-3.3%)
clock tree buffers (clkbuf_*)                      2,751              1,266              -1,485 (-54.0%)
SRAM clock and lead delay buffers                  36                 75                 +39 (+108.3%)
clock mend buffers (clock_mend*)                   66                 73                 +7 (+10.6%)
scan enable buffers                                528                528                0
port buffers (input*, output*)                     870                870                0
hold buffers driving a scan input directly         242                243                +1 (+0.4%)
hold buffers driving a data input directly         2,167              2,076              -91 (-4.2%)
hold buffers driving a macro input directly        1                  3                  +2 (+200.0%)
hold buffers chained behind a hold buffer          3,681              3,309              -372 (-10.1%)
  of which ending at scan inputs                   166                124                -42 (-25.3%)
  of which ending at data inputs                   3,510              3,178              -332 (-9.5%)
  of which ending at macro inputs                  0                  0                  0
  of which ending at several kinds                 5                  7                  +2 (+40.0%)
LVT cells                                          31,219 (24.0%)     29,476 (23.0%)     -1,743 (-5.6%)
RVT cells                                          90,586 (69.7%)     90,317 (70.5%)     -269 (-0.3%)
SLVT cells                                         8,160 (6.3%)       8,281 (6.5%)       +121 (+1.5%)
LVT flops                                          1,523 (7.5%)       1,300 (6.4%)       -223 (-14.6%)
LVT cells in the clock network                     3,646 (100.0%)     2,207 (100.0%)     -1,439 (-39.5%)
LVT cells elsewhere                                26,050 (24.6%)     25,969 (24.6%)     -81 (-0.3%)
clock buffers                                      2,853              1,414              -1,439 (-50.4%)
leaf buffers (clkbuf_leaf_*)                       1,924              491                -1,433 (-74.5%)
registers per leaf buffer                          10.57              41.43              +30.86 (+292.0%)
clock pins on a leaf net, mean                     5.25               5.85               +0.60 (+11.4%)
clock pins on a leaf net, most                     18                 16                 -2 (-11.1%)
buffers that clock registers                       2,146              1,087              -1,059 (-49.3%)
registers per buffer that clocks registers         9.48               18.71              +9.23 (+97.4%)
clk tree depth in buffers and gates                13                 14                 +1 (+7.7%)
clock gates                                        793                793                0
registers per clock gate, mean                     26.01              26.01              0
registers per clock gate, most                     217                217                0
clock gate to its sinks' centroid, mean            4.3 um             4.0 um             -0.4 um (-8.3%)
clock gate to its sinks' centroid, most            63.1 um            61.8 um            -1.3 um (-2.1%)
clk insertion delay at SS, flow (min to max)       249.8 to 521.2 ps  263.7 to 501.4 ps
clk skew at SS, flow                               271.4 ps           237.7 ps           -33.7 ps
clock network power, workload at TT                7.582 mW           5.900 mW           -1.682 mW (-22.2%)
clock network power, workload at SS                6.249 mW           4.842 mW           -1.407 mW (-22.5%)
standard-cell power, idle at TT                    0.977 mW           0.955 mW           -0.023 mW (-2.3%)
standard-cell power, quarter rate at TT            5.195 mW           4.760 mW           -0.435 mW (-8.4%)
standard-cell power, workload at TT                18.666 mW          17.005 mW          -1.662 mW (-8.9%)
standard-cell power, idle at SS                    1.935 mW           1.841 mW           -0.094 mW (-4.8%)
standard-cell power, quarter rate at SS            5.586 mW           5.174 mW           -0.412 mW (-7.4%)
standard-cell power, workload at SS                16.194 mW          14.800 mW          -1.395 mW (-8.6%)
idle / workload at TT                              5.2%               5.6%               +0.4 points
idle / workload at SS                              11.9%              12.4%              +0.5 points
quarter rate / workload at TT                      27.8%              28.0%              +0.2 points
quarter rate / workload at SS                      34.5%              35.0%              +0.5 points
standard-cell leakage at SS, idle run              1.265 mW           1.184 mW           -0.081 mW (-6.4%)
setup WNS at SS, flow                              +16.9 ps           +15.6 ps           -1.3 ps
hold WNS at FF, flow                               +9.2 ps            +10.1 ps           +0.9 ps
hold WNS at SS, flow                               +23.6 ps           +25.1 ps           +1.5 ps
setup WNS, sign-off                                +24.2 ps           +22.2 ps           -2.0 ps
hold WNS, sign-off                                 +9.0 ps            +5.1 ps            -3.9 ps
global route, edges over capacity                  7                  5                  -2 (-28.6%)
=================================================  =================  =================  ==================

Of release 1.1's own targets, the workload power at TT (17.00 mW, at most 18.4 mW) and the placed
cells (128,074, at most 130,000) are met, and setup keeps more than 1.0's margin. The idle ratio
at SS (12.4%, at most 10%) stays in ``signoff/pending`` after three attempts (run 020); it rose
from 11.9% because the workload fell by more than the idle run.

Clock network
-------------

``make clock-power`` on run 025's build, against run 022 (the own check's workload activity at TT,
extracted parasitics). Most of the saving is in the upper tree and the BUFx6f leaves that the
larger clusters no longer need:

=============================================  ================  ================  ====================
figure                                         1.1 (run 022)     run 025           change
=============================================  ================  ================  ====================
DEF (sha256 prefix)                            ``96b932fc6046``  ``fe70c88ff3a0``
standard-cell power                            18.666 mW         17.005 mW         -1.662 mW (-8.9%)
clock network power                            7.582 mW          5.900 mW          -1.682 mW (-22.2%)
  internal                                     4.080 mW          2.758 mW          -1.322 mW (-32.4%)
  switching                                    3.485 mW          3.131 mW          -0.354 mW (-10.2%)
  leakage                                      0.016 mW          0.011 mW          -0.005 mW (-32.3%)
clock network share of standard-cell power     40.6%             34.7%             -5.9 points
clock network cells                            3,646             2,207             -1,439 (-39.5%)
leaf buffers (drive registers), cells          2,146             1,087             -1,059 (-49.3%)
leaf buffers (drive registers), power          2.509 mW          2.250 mW          -0.259 mW (-10.3%)
upper buffers, cells                           699               319               -380 (-54.4%)
upper buffers, power                           4.413 mW          2.994 mW          -1.419 mW (-32.2%)
SRAM clock buffers (drive macros only), cells  8                 8                 0
SRAM clock buffers (drive macros only), power  0.083 mW          0.083 mW          +0.000 mW (+0.0%)
clock gates, cells                             793               793               0
clock gates, power                             0.576 mW          0.573 mW          -0.003 mW (-0.5%)
behind 0 clock gates, cells                    190               166               -24 (-12.6%)
behind 0 clock gates, power                    0.742 mW          0.726 mW          -0.016 mW (-2.1%)
behind 1 clock gate, cells                     1,276             994               -282 (-22.1%)
behind 1 clock gate, power                     4.060 mW          3.099 mW          -0.962 mW (-23.7%)
behind 2 clock gates, cells                    2,180             1,047             -1,133 (-52.0%)
behind 2 clock gates, power                    2.779 mW          2.075 mW          -0.704 mW (-25.3%)
BUFx12_ASAP7_75t_L, cells                      154               76                -78 (-50.6%)
BUFx12_ASAP7_75t_L, power                      1.278 mW          0.951 mW          -0.327 mW (-25.6%)
BUFx12f_ASAP7_75t_L, cells                     233               110               -123 (-52.8%)
BUFx12f_ASAP7_75t_L, power                     2.359 mW          1.719 mW          -0.640 mW (-27.1%)
BUFx16f_ASAP7_75t_L, cells                     707               726               +19 (+2.7%)
BUFx16f_ASAP7_75t_L, power                     1.996 mW          2.211 mW          +0.215 mW (+10.8%)
BUFx4f_ASAP7_75t_L, cells                      66                73                +7 (+10.6%)
BUFx4f_ASAP7_75t_L, power                      0.007 mW          0.008 mW          +0.001 mW (+18.6%)
BUFx6f_ASAP7_75t_L, cells                      1,693             429               -1,264 (-74.7%)
BUFx6f_ASAP7_75t_L, power                      1.367 mW          0.439 mW          -0.927 mW (-67.9%)
=============================================  ================  ================  ====================

The 1,087 leaf nets carry 4.35 pF of wire against 3.80 pF on 2,146, and the same 9.74 pF of
register clock pins: the larger clusters cost 0.55 pF of leaf wire and save half the leaf
buffers and more than half the upper buffers.
