Leakage recovery from LVT to RVT
================================

Release 1.0's recovery after global route turned SLVT cells with 25 ps of setup slack into their
LVT twins and left 50,323 LVT cells, most of them made LVT by the setup repair after the tree.
At SS an LVT cell leaks about seven times its RVT twin (and an SLVT cell six times its LVT twin),
so the recovery now turns LVT cells into RVT twins too. Twins share footprint and pins, so the
global route stays valid. Five runs shaped it; each is named by the flow it ran, all at seven or
eight threads.

- 017a, on the placement of 016a: every SLVT or LVT cell with 25 ps of slack took its twin in
  one pass, and the cells of the worst path of each end under the margin went back, for up to 20
  rounds. 23,297 cells became RVT, but the worst slack after the recovery was -17.1 ps and the
  routed block met setup by only +0.5 ps in the flow's report. Registers could not go back: they
  were looked up by the layout's name, whose brackets the timer writes without escapes.
- 017b, the same on the placement of 016b, with the same fault (-18.0 ps after the recovery).
- 017c: swapped cells are keyed by the timer's name and go back on up to four paths an end, until
  no end under the margin has one. Cells go in three passes, first those whose slack covers 25%
  of their path's delay on top of the margin (a path of slower twins throughout loses about a
  quarter of its delay), then 10%, then none. The worst slack after the recovery was 0 and the
  routed block met setup by +10.7 ps. This run also had the narrower repair of run 019 and the
  scan enable tree of run 019.
- 017d: 017c with a cell allowed a step in each pass, so that an SLVT cell with ample slack
  could end as RVT. Cells that went back took both steps back: 645 more SLVT cells stayed, and
  the idle run at SS drew 0.017 mW more. Rejected.
- 017e: SLVT cells in passes of their own ahead of the LVT cells, since each saves six times
  what an LVT cell does, on the layout of 020a (the flow at eight threads). The LVT passes gave
  back SLVT cells that their own cells could have answered: 263 more SLVT cells stayed than in
  020a. The flow of release 1.1 therefore gives back the cells of the pass under way first, and
  others only on paths that have none of them.

017b against 016b:

=================================================  =================  =================  =================
figure                                             016b               017b               change
=================================================  =================  =================  =================
placed cells (macros and physical cells left out)  131,761            131,767            +6 (+0.0%)
hold buffers (hold*)                               4,974              4,980              +6 (+0.1%)
LVT cells                                          46,240 (35.1%)     27,966 (21.2%)     -18,274 (-39.5%)
RVT cells                                          80,909 (61.4%)     97,153 (73.7%)     +16,244 (+20.1%)
SLVT cells                                         4,612 (3.5%)       6,648 (5.0%)       +2,036 (+44.1%)
LVT flops                                          2,017 (9.9%)       817 (4.0%)         -1,200 (-59.5%)
LVT cells elsewhere                                41,098 (38.0%)     24,024 (22.2%)     -17,074 (-41.5%)
clock network power, workload at TT                7.474 mW           7.473 mW           -0.001 mW (-0.0%)
clock network power, workload at SS                6.197 mW           6.196 mW           -0.001 mW (-0.0%)
standard-cell power, idle at TT                    0.998 mW           0.996 mW           -0.002 mW (-0.2%)
standard-cell power, workload at TT                18.565 mW          18.506 mW          -0.060 mW (-0.3%)
standard-cell power, idle at SS                    1.881 mW           1.805 mW           -0.076 mW (-4.1%)
standard-cell power, workload at SS                16.042 mW          15.890 mW          -0.152 mW (-0.9%)
idle / workload at TT                              5.4%               5.4%               +0.0 points
idle / workload at SS                              11.7%              11.4%              -0.4 points
standard-cell leakage at SS, idle run              1.177 mW           1.100 mW           -0.076 mW (-6.5%)
setup WNS at SS, flow                              +8.1 ps            +0.7 ps            -7.4 ps
hold WNS at FF, flow                               +12.1 ps           +12.1 ps           0
hold WNS at SS, flow                               +30.1 ps           +29.6 ps           -0.5 ps
global route, edges over capacity                  0                  0                  0
=================================================  =================  =================  =================

017d against 017c:

=================================================  =================  =================  =================
figure                                             017c               017d               change
=================================================  =================  =================  =================
placed cells (macros and physical cells left out)  129,485            129,488            +3 (+0.0%)
hold buffers (hold*)                               5,744              5,745              +1 (+0.0%)
LVT cells                                          31,292 (24.2%)     30,014 (23.2%)     -1,278 (-4.1%)
RVT cells                                          89,223 (68.9%)     89,859 (69.4%)     +636 (+0.7%)
SLVT cells                                         8,970 (6.9%)       9,615 (7.4%)       +645 (+7.2%)
LVT flops                                          1,390 (6.8%)       1,361 (6.7%)       -29 (-2.1%)
LVT cells elsewhere                                26,651 (25.2%)     25,402 (24.0%)     -1,249 (-4.7%)
clock network power, workload at TT                7.893 mW           7.890 mW           -0.003 mW (-0.0%)
clock network power, workload at SS                6.547 mW           6.545 mW           -0.002 mW (-0.0%)
standard-cell power, idle at TT                    1.241 mW           1.244 mW           +0.004 mW (+0.3%)
standard-cell power, workload at TT                19.019 mW          19.025 mW          +0.006 mW (+0.0%)
standard-cell power, idle at SS                    2.179 mW           2.196 mW           +0.017 mW (+0.8%)
standard-cell power, workload at SS                16.554 mW          16.585 mW          +0.031 mW (+0.2%)
idle / workload at TT                              6.5%               6.5%               +0.0 points
idle / workload at SS                              13.2%              13.2%              +0.1 points
standard-cell leakage at SS, idle run              1.297 mW           1.314 mW           +0.017 mW (+1.3%)
setup WNS at SS, flow                              +10.7 ps           +10.6 ps           -0.1 ps
hold WNS at FF, flow                               +9.8 ps            +9.8 ps            0
hold WNS at SS, flow                               +21.1 ps           +22.0 ps           +0.9 ps
global route, edges over capacity                  3                  3                  0
=================================================  =================  =================  =================

017e against 020a (power not measured for 017e):

=================================================  =================  =================  ============
figure                                             020a               017e               change
=================================================  =================  =================  ============
placed cells (macros and physical cells left out)  129,431            129,431            0
hold buffers (hold*)                               5,530              5,530              0
LVT cells                                          30,155 (23.3%)     29,983 (23.2%)     -172 (-0.6%)
RVT cells                                          90,623 (70.0%)     90,532 (69.9%)     -91 (-0.1%)
SLVT cells                                         8,653 (6.7%)       8,916 (6.9%)       +263 (+3.0%)
LVT flops                                          1,317 (6.5%)       1,322 (6.5%)       +5 (+0.4%)
LVT cells elsewhere                                25,723 (24.3%)     25,546 (24.1%)     -177 (-0.7%)
setup WNS at SS, flow                              +18.8 ps           +16.7 ps           -2.1 ps
hold WNS at FF, flow                               +9.1 ps            +9.1 ps            0
hold WNS at SS, flow                               +12.4 ps           +14.2 ps           +1.8 ps
global route, edges over capacity                  3                  3                  0
=================================================  =================  =================  ============

The recovery of release 1.1 kept 4,741 SLVT cells as LVT and 19,153 LVT cells as RVT on the
layout of run 020b, with the worst slack after it at 0 against the 25 ps margin and setup
at sign-off +22.4 ps. The LVT to RVT step saves about 0.08 mW of leakage in the idle run at SS
(017b), a tenth of what the specification's idle bar at SS would need; most of the leakage left
is in the SLVT and LVT cells that setup at SS needs and in the clock network (run 020 gives the
attempts at the idle ratio).

Not measured: the effect of giving back the pass's own cells first was not isolated on one
placement; the release layout also has the scan enable tree of BUFx12f, which moved the placement.
