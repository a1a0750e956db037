The project's own checks on the routed block
============================================

``scripts/own/run_all.sh`` (``make own-checks``) on the routed block of the 01:10 rebuild (RTL
e897002, inferred clock gates of up to 32 flops), four threads, 14 min 40 s. Each check also runs
once on its bad input from ``tests/cases/own/`` and must fail there with its message.

=====================  ==============================================  ==========  ================================
check                  figure                                          limit       bad input (fails)
=====================  ==============================================  ==========  ================================
flops behind gates     99.48% (20,237 of 20,342)                       >= 90%      ungated_flops.v, 40%
SLVT share             14.34% (19,568 of 136,474 cells)                <= 28%      slvt_heavy.v, 40%
starting utilization   core -0.13% from (cells + macros) / 0.54        within 1%   wide_core.def, 397 um wide
scan shift             16 chains, 1,340 to 1,341 flops, ring chain 236  all pass   chain 7 cut at flop 600
four-state reset       0 unknown control outputs in 3,000 cycles       0           in_ready without reset
operand isolation      0 register changes behind 101,901 invalid taps  0           first stage loads every tap
power ratios, TT       idle 6.2%, quarter 28.8% of the workload        15%, 40%    idle role given the workload
=====================  ==============================================  ==========  ================================

The first placement had 89.33% of flops behind gates, because synthesis inferred no gates and the
ingress registers ran on the free clock. Inferred gates of up to 32 flops, with their test enable
joined to ``scan_en`` after the scan swap, brought it to 99.48%; on the 00:23 build the scan shift
check had failed on every chain, because the first inferred gates had their test enable tied low.

Power is standard-cell power with the routed SPEF, from gate-level activity of the bench's idle,
quarter and workload windows (20,000, 170,120 and 84,992 cycles), macros left out. At the typical
corner, which the sign-off power figure and the power budget use, idle is 6.2% and quarter load
28.8% of the workload. At SS and 100 C the same activity gives 15.9% and 38.6% of 18.27 mW: leakage
is 2.1 of the 2.9 mW idle figure there, so the idle limit would be missed at that corner.

Not covered: the gate-level runs have no delays, the netlist they simulate is written from the DEF
by ``scripts/own/netlist.py``, the four-state check runs one tile without ring traffic, and the
isolation monitor does not see a fault at stage 4 of the lane, whose earlier stages already hold.
