Release 1.1 candidates and the idle ratio at SS
===============================================

Run 020a was the flow of commit 714794e at eight threads, the scan order, recovery, tree and
repair of runs 016 to 019 together. Sign-off's slack, clock and electrical groups (six jobs) gave
setup +27.1 ps and hold +9.0 ps, and the clock group passed, with every port register within 47
ps of the mean arrival now that the lead delay buffers skip port registers. The electrical group
failed::

    fail slew/func/SS: 99 pins over; worst u_variance.color_a_data[39]$_DFFE_PP_/SE 0.3487 ns (at most 0.32)

The scan enable tree of that commit drove groups of about 41 loads with RVT BUFx6f, which the
flow's extraction read at 256 ps and sign-off at 349 ps. With BUFx12f at every level the flow
read 192 ps on the same wires. Run 020b is the flow of commit 02a1e98 with that tree and the
recovery that takes SLVT cells first: sign-off's slack and electrical groups passed (setup +22.4
ps, hold +8.4 ps), with 128,000 placed cells. Its record run (run 021) then failed the frozen
check on the scan ports, which the pin placer had moved; the released layout keeps every pin of
1.0 and was placed again (run 022).

020b against release 1.0 (the quarter-rate run was not simulated for 020b):

=================================================  =================  =================  ==================
figure                                             1.0                020b               change
=================================================  =================  =================  ==================
placed cells (macros and physical cells left out)  138,767            128,000            -10,767 (-7.8%)
synthesized cells                                  111,443            112,503            +1,060 (+1.0%)
hold buffers (hold*)                               10,757             4,759              -5,998 (-55.8%)
repair buffers (rebuffer*)                         9,296              6,042              -3,254 (-35.0%)
remapped cells (remap*)                            1,977              621                -1,356 (-68.6%)
slew buffers (load_slew*)                          102                328                +226 (+221.6%)
clock tree buffers (clkbuf_*)                      3,255              2,222              -1,033 (-31.7%)
SRAM clock and lead delay buffers                  80                 55                 -25 (-31.2%)
clock mend buffers (clock_mend*)                   64                 72                 +8 (+12.5%)
scan enable buffers                                1,092              528                -564 (-51.6%)
port buffers (input*, output*)                     701                870                +169 (+24.1%)
hold buffers driving a scan input directly         5,624              298                -5,326 (-94.7%)
hold buffers driving a data input directly         1,997              2,303              +306 (+15.3%)
hold buffers driving a macro input directly        0                  0                  0
hold buffers chained behind a hold buffer          3,437              2,171              -1,266 (-36.8%)
  of which ending at scan inputs                   1,841              143                -1,698 (-92.2%)
  of which ending at data inputs                   1,489              2,020              +531 (+35.7%)
  of which ending at macro inputs                  0                  0                  0
  of which ending at several kinds                 107                8                  -99 (-92.5%)
LVT cells                                          50,323 (36.3%)     31,233 (24.4%)     -19,090 (-37.9%)
RVT cells                                          83,491 (60.2%)     88,463 (69.1%)     +4,972 (+6.0%)
SLVT cells                                         4,953 (3.6%)       8,304 (6.5%)       +3,351 (+67.7%)
LVT flops                                          2,092 (10.3%)      1,502 (7.4%)       -590 (-28.2%)
LVT cells in the clock network                     4,192 (100.0%)     3,142 (100.0%)     -1,050 (-25.0%)
LVT cells elsewhere                                44,039 (38.6%)     26,589 (25.4%)     -17,450 (-39.6%)
clock buffers                                      3,399              2,349              -1,050 (-30.9%)
leaf buffers (clkbuf_leaf_*)                       2,387              1,497              -890 (-37.3%)
registers per leaf buffer                          8.52               13.59              +5.07 (+59.5%)
clock pins on a leaf net, mean                     6.58               6.52               -0.06 (-0.9%)
clock pins on a leaf net, most                     30                 20                 -10 (-33.3%)
clk tree depth in buffers and gates                14                 14                 0
clock gates                                        793                793                0
registers per clock gate, mean                     26.01              26.01              0
registers per clock gate, most                     217                217                0
clock gate to its sinks' centroid, mean            7.3 um             4.2 um             -3.1 um (-42.1%)
clock gate to its sinks' centroid, most            84.3 um            63.4 um            -20.9 um (-24.8%)
clk insertion delay at SS, flow (min to max)       256.2 to 497.5 ps  244.3 to 485.1 ps
clk skew at SS, flow                               241.3 ps           240.9 ps           -0.4 ps
clock network power, workload at TT                9.117 mW           7.062 mW           -2.055 mW (-22.5%)
clock network power, workload at SS                7.601 mW           5.802 mW           -1.799 mW (-23.7%)
standard-cell power, idle at TT                    1.322 mW           1.060 mW           -0.262 mW (-19.8%)
standard-cell power, workload at TT                20.438 mW          18.205 mW          -2.233 mW (-10.9%)
standard-cell power, idle at SS                    2.293 mW           1.994 mW           -0.300 mW (-13.1%)
standard-cell power, workload at SS                17.707 mW          15.823 mW          -1.884 mW (-10.6%)
idle / workload at TT                              6.5%               5.8%               -0.6 points
idle / workload at SS                              13.0%              12.6%              -0.4 points
standard-cell leakage at SS, idle run              1.340 mW           1.259 mW           -0.081 mW (-6.1%)
setup WNS at SS, flow                              +8.5 ps            +14.6 ps           +6.1 ps
hold WNS at FF, flow                               +12.1 ps           +9.1 ps            -3.0 ps
hold WNS at SS, flow                               +22.1 ps           +21.5 ps           -0.6 ps
global route, edges over capacity                  0                  2                  +2
=================================================  =================  =================  ==================

Idle ratio at SS
----------------

Release 1.1 aims at an idle standard-cell power of at most 10% of the workload's at SS (1.0:
13.0%). In 020b the idle run drew 1.994 mW at SS, of which 1.259 mW leakage (0.238 mW in
registers, 0.848 mW in logic, 0.173 mW in the clock network) and 0.654 mW in the clock network's
switching; the workload drew 15.823 mW, 12.6%. Three attempts aimed at the idle run:

===========================================  ========  =====================  ===================
attempt                                      run       idle at SS / workload  against its start
===========================================  ========  =====================  ===================
LVT cells to RVT twins after global route    017b      11.4%                  11.7% (016b)
RVT clock network                            018c      11.4%                  12.0% (019b)
BUFx8 on the upper levels of the tree        018d      13.1%                  12.1% (020a)
===========================================  ========  =====================  ===================

The recovery saved 0.08 mW of leakage in the idle run, the RVT network 0.12 mW but cost 0.88 mW
of clock power in the workload at TT and 2,279 hold buffers, and the smaller upper buffers made a
tree with more skew and more hold buffers. Between layouts that differ only in placement the ratio
moved by up to a point (11.4% to 12.6%), more than any attempt gained. The cause lies in what
stays on while the block is idle: leakage at 100 C in the SLVT and LVT cells that setup at SS
needs (8,304 SLVT and 31,233 LVT cells in 020b) and in the 20,342 registers, and the part of the
clock tree that reaches 88 clock gates and 105 registers outside the block gate (ingress,
sequencer, egress and ring node). Each cut in the workload's power also raises the ratio. The
target stays open in ``signoff/pending`` with the figure of the release run.
