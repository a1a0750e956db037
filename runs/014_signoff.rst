Whole sign-off of the 2:1 layout with the routed lead buffer ECO
================================================================

Run 014 was ``make signoff RECORD=1`` (eight flow threads, ten sign-off jobs) on a clean clone of
commit a100fc3, with an empty home folder. It rebuilt the block from the RTL to GDS and the views,
ran the whole sign-off, the own checks and the read-back of the views, and renewed
``runs/signoff.csv``::

    PASS  clocks       16 of 16 items passed, 2683 s
    PASS  drc          3 of 3 items passed, 2718 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2797 s
    SIGNOFF PASS dnr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 14 passed, 0 failed
    views-check-bad: 3 passed, 0 failed

The global route is that of run 013 (no edge over capacity, tightest area 120% at the central
channel mouth). The ECO swapped 69 lead delay buffers to BUFx6f, and detailed routing ended with no
violation.

=========================  ===========================  ===========================
figure                     run 013 (1d22cdf)            run 014 (a100fc3)
=========================  ===========================  ===========================
verdict                    FAIL (clocks)                PASS, 28 checks
clock slew at TT           87.9 ps (limit 60)           33.7 ps
setup at SS                +15.5 ps                     +15.5 ps
hold at FF                 +10.8 ps                     +9.8 ps
worst macro-input hold     +14.8 ps (colour B even)     +9.8 ps (moments odd)
hold buffers at macros     0                            0
cell area                  20,379 um2                   20,384 um2
workload power at TT       62.5 mW (estimate)           62.6 mW (estimate)
static drop                0.81%                        0.81% (estimate)
=========================  ===========================  ===========================

The stronger buffers delay less, so the channel registers behind them are clocked up to 5 ps
earlier (lead at FF of the earliest register, ``make macro-clocks``: moments even -1.4 to -6.3 ps,
moments odd -1.2 to -5.7 ps, colour B odd -1.3 to -5.9 ps; the other banks unchanged). Hold at FF is
again tightest at a macro, ``u_buffer_ctrl.g_channel[1].channel_wdata[1]`` to ``u_mem_mom_odd``
(+9.8 ps, 8 ps of uncertainty included), though no macro input needed a hold buffer. A BUFx4f would
keep about 3 ps more of the delay at an estimated 47 ps of slew; that was not run.

The ten worst setup endpoints at SS and hold endpoints at FF, on sign-off's parasitics
(``make worst-paths``):

==========  ====================================================================  ======================
slack (ps)  setup at SS: start to end                                             unit
==========  ====================================================================  ======================
14.8        ``g_lane[0].u_lane.s0_rgb[2][2]`` to ``next_luminance[6]``            lane 0
15.2        ``g_lane[0].u_lane.s0_rgb[2][2]`` to ``next_luminance[7]``            lane 0
15.2        ``g_lane[0].u_lane.s0_rgb[2][2]`` to ``next_luminance[9]``            lane 0
15.3        ``u_temporal.s8_wait[128]`` to ``u_temporal.s9_norm[10]``             temporal
15.7        ``u_ingress.pix_data[641]`` to ``u_temporal.s1_weight[42]``           ingress to temporal
15.8        ``g_lane[0].u_lane.s0_rgb[2][2]`` to ``next_luminance[4]``            lane 0
15.8        ``g_lane[1].u_lane.u_reciprocal.operand_a[7]`` to ``product[26]``     lane 1
15.9        ``u_ingress.pix_data[641]`` to ``u_temporal.s1_weight[43]``           ingress to temporal
16.3        ``g_lane[0].u_lane.s0_rgb[2][2]`` to ``next_luminance[8]``            lane 0
16.6        ``g_lane[0].u_lane.s0_rgb[2][2]`` to ``next_luminance[1]``            lane 0
==========  ====================================================================  ======================

All ten are register-to-register paths of ``clk``. At FF the worst hold endpoint is the moments odd
macro's ``wd_in[1]`` (+10.5 ps in this script's timing, +9.8 ps in sign-off's); the next nine are
scan inputs of registers (+10.8 to +11.4 ps), where one register's output feeds the next register
of its chain directly. The full tables are in ``build/flow/reports/worst_paths.rst`` of the run.

Power (``doc/power.rst``): the own check's standard-cell ratios are 6.5% idle and 28.8% at a quarter
rate at TT, 13.0% and 35.1% at SS, against 15% and 40%.

