Clock tree clusters
===================

Release 1.1's workload power at TT missed its target of 18.4 mW in run 022 (18.67 mW), where the
candidates 020a and 020b, placed before 1.0's pins were kept, had met it. Their trees had 1,497
and 1,488 leaf buffers; run 022's had 1,924, and the clock network drew 7.58 mW of the 18.67.

Cause
-----

The tree of run 022 (``4_cts.odb`` of the release run's build) was read buffer by buffer: of its
2,776 buffers, 2,080 drove register clock pins, 9.7 registers each, and 696 drove only buffers or
gates. Behind a clock gate the tree builder put one buffer, and under it up to ten leaf buffers of
one to four registers each, all within about 3 um; the leaf buffers took 5.3 sinks on average, in
a median span of 3.4 um. A clock gate has 26 registers on average, so most gates got two levels
of buffers where one buffer of 26 loads would do. The gated registers of one gate lie close (4.3 um
from the gate on average), so the clusters were not limited by distance on the die but by the
tree builder's limit on a cluster's span, ``-sink_clustering_max_diameter 20`` in ``CTS_ARGS``,
set with the first clock tree of release 1.0 (commit dd383b1) and not revisited since.

The same placement (release run 023's ``3_place.odb``) was given to the clock tree step alone
with other spans, four threads, the tree read as above (buffers that drive registers, registers
each):

==========  ==============  ================  ==============  =====================
span        clock buffers   drive registers   registers each  latency at SS, flow
==========  ==============  ================  ==============  =====================
20 um       2,776           2,080             9.7             388 to 468 ps
30 um       2,063           1,499             13.4            347 to 431 ps
40 um       2,024           1,515             13.3            334 to 405 ps
60 um       1,330           1,014             19.8            363 to 445 ps
100 um      1,167           903               22.2            372 to 461 ps
==========  ==============  ================  ==============  =====================

At 20 um this repeated run 022's tree exactly (1,924 leaf buffers). A span of 60 um halves the
buffers that drive registers; above it little more is gained and the tree builder's skew rose (82
ps at 60 um, 89 ps at 100 um, against 79 ps at 20 um). A cluster still holds at most 32 sinks
(``-sink_clustering_size``) and aims at the leaf slew that the libraries give.

Runs
----

Run 024a is the flow of commit 734b6b7 (span 60 um, nothing else changed from release 1.1) at
eight threads, with the own power check; run 024b the same with a span of 40 um. 024b drew 17.39
mW in the workload at TT with 129,971 placed cells and +10.1 ps of setup in the flow's report;
024a drew 17.00 mW with 128,063 cells and +15.6 ps, and is kept. Sign-off's slack, electrical
and clocks groups on 024a (``signoff run --only slack,electrical,clocks``, six jobs) passed,
with setup +22.2 ps at SS and hold +4.1 ps at FF. That hold end is the moments odd SRAM's input
``wd_in[8]``, whose channel register is now clocked 16 ps before the macro at FF: ``make
hold-gap`` read sign-off's hold at macro inputs up to 8.6 ps under the flow's after routing (5.1
ps at the median), more than the 7.2 ps on which the routed repair's 9 ps margin rested. The rule
beside ``ROUTED_HOLD_MARGIN_PS`` (the worst gap and 1 ps) gives 10 ps on this layout, and commit
b4874bb sets it: on that flow sign-off's slack group passed with hold +5.1 ps at the same input
and setup +22.2 ps, and the gap table gave 6 and 10 ps again (run 024c, 128,082 placed cells).

024a against release 1.1 as run 022 built it (``make layout-figures``; the leaf buffer rows count
cells named ``clkbuf_leaf_*``, and the rows below them every buffer that clocks a register):

=================================================  =================  =================  ==================
figure                                             1.1 (run 022)      024a               change
=================================================  =================  =================  ==================
DEF (sha256 prefix)                                ``96b932fc6046``   ``d930e1e2baf8``
placed cells (macros and physical cells left out)  129,965            128,063            -1,902 (-1.5%)
synthesized cells                                  112,510            112,003            -507 (-0.5%)
hold buffers (hold*)                               6,078              5,609              -469 (-7.7%)
repair buffers (rebuffer*)                         6,010              6,010              0
remapped cells (remap*)                            667                1,195              +528 (+79.2%)
slew buffers (load_slew*)                          449                434                -15 (-3.3%)
clock tree buffers (clkbuf_*)                      2,751              1,266              -1,485 (-54.0%)
SRAM clock and lead delay buffers                  36                 75                 +39 (+108.3%)
clock mend buffers (clock_mend*)                   66                 73                 +7 (+10.6%)
scan enable buffers                                528                528                0
port buffers (input*, output*)                     870                870                0
hold buffers driving a scan input directly         242                233                -9 (-3.7%)
hold buffers driving a data input directly         2,167              2,076              -91 (-4.2%)
hold buffers driving a macro input directly        1                  2                  +1 (+100.0%)
hold buffers chained behind a hold buffer          3,681              3,309              -372 (-10.1%)
  of which ending at scan inputs                   166                124                -42 (-25.3%)
  of which ending at data inputs                   3,510              3,178              -332 (-9.5%)
  of which ending at macro inputs                  0                  0                  0
  of which ending at several kinds                 5                  7                  +2 (+40.0%)
LVT cells                                          31,219 (24.0%)     29,476 (23.0%)     -1,743 (-5.6%)
RVT cells                                          90,586 (69.7%)     90,306 (70.5%)     -280 (-0.3%)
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
standard-cell power, workload at TT                18.666 mW          17.004 mW          -1.662 mW (-8.9%)
standard-cell power, idle at SS                    1.935 mW           1.841 mW           -0.094 mW (-4.8%)
standard-cell power, quarter rate at SS            5.586 mW           5.174 mW           -0.412 mW (-7.4%)
standard-cell power, workload at SS                16.194 mW          14.799 mW          -1.395 mW (-8.6%)
idle / workload at TT                              5.2%               5.6%               +0.4 points
idle / workload at SS                              11.9%              12.4%              +0.5 points
quarter rate / workload at TT                      27.8%              28.0%              +0.2 points
quarter rate / workload at SS                      34.5%              35.0%              +0.5 points
standard-cell leakage at SS, idle run              1.265 mW           1.184 mW           -0.081 mW (-6.4%)
setup WNS at SS, flow                              +16.9 ps           +15.6 ps           -1.3 ps
hold WNS at FF, flow                               +9.2 ps            +9.1 ps            -0.1 ps
hold WNS at SS, flow                               +23.6 ps           +24.3 ps           +0.7 ps
setup WNS, sign-off                                +24.2 ps           missing
hold WNS, sign-off                                 +9.0 ps            missing
global route, edges over capacity                  7                  5                  -2 (-28.6%)
=================================================  =================  =================  ==================

The sign-off rows of 024a are those of its partial run above (+22.2 ps and +4.1 ps); the table
reads them from a whole run only. The clock network draws 1.68 mW less at TT, and the standard-cell power of the workload is 17.00
mW, under release 1.1's target of 18.4 mW. Placed cells fell by 1,902, of which 1,485 clock tree
buffers and 469 hold buffers, and the tree's skew in the flow fell by 34 ps. The idle run at SS
drew 0.09 mW less, but the workload 1.40 mW less, so the idle ratio at SS rose from 11.9% to
12.4% (target 10%, specification 15%). The SRAM clock and lead delay buffers rose from 36 to 75:
the lead scheme (``flow/sram_clocks.tcl``) delayed 64 leaf nets at 685 channel registers in three
rounds, where run 022 needed 25 nets at 178 registers in two, and every macro again leads its
first channel register by 80 ps or more in the flow's estimate (80.5 to 88.7 ps).

The record run of commit 734b6b7 (``make signoff RECORD=1`` on a clean clone, twelve jobs) built
run 024a's layout again (final DEF ``d930e1e2baf8``) and gave ``SIGNOFF PASS dnr_tile: 29
passed``, the frozen check against 1.0 included. It was stopped in the own checks once the routed
margin had changed, and its record was not kept.
