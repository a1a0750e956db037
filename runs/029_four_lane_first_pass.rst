Four-lane first full pass
=========================

Run 029 took the derivative from the floorplan of run 028 through scan, the clock tree, routing,
the routed ECO and GDS (``make final gds CONFIG=dnr_tile4 THREADS=8``) and ran the whole sign-off,
``signoff run signoff/dnr_tile4.toml -j 8``, on the layout of commit 7180129. The flow reached GDS
in about ten minutes. Detailed routing ended with 0 violations, global routing with 15 gcell edges
one track over the derated capacity (all with free tracks).

A first sign-off run (029a) on the layout of commit 43c274d was stopped after 20 minutes with four
checks failing on one fault and a fifth on its own:

::

    FAIL  structure    fail drivers: 1 nets with drivers that can fight not listed ...: scan_out[5]
    FAIL  equiv        fail registers: 1 of 25728 registers' next states differ from the
                       synthesised netlist: u_egress.u_hist_fifo.out_data[92]
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[5]
    FAIL  slack        fail hold/shift/SS: -0.009087 ns, scan_en to u_temporal.s5_wait[52]$_DFFE_PP_/SE;
                       21 of 80888 endpoints miss
           error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL ...
                       history tile 2 (work2) beat 11 (x 25, y 14): got 10015093460d44fe45054202,
                       model 00015093460d44fe45054202

The scan restitch after the tree had moved the ``scan_out[5]`` port itself to the new last flop of
chain 5, because the net at the port was driven by a repair inverter, which the walk back from the
port does not pass. The inverter stayed behind, driving a net that kept the port's name, and the
written netlist drove the port twice, which also tied the history FIFO's bit 92 (the old chain end)
to the stray driver. The restitch now frees a repeater that a moving port leaves without loads
(commit 3867bc5). It never fires on the two-lane layout, whose final DEF is unchanged. The shift
mode hold misses are at SE pins of the latest-clocked scan flops: scan_en is held at 0 in the flow's
constraints, so no repair sees those paths, and the four-lane die adds about 10 ps of clock
insertion over 1.1's. The scan enable tree now takes four BUFx2 at its root in the derivative's
settings (commit 7180129).

The whole run on the layout of 7180129 gave (sign-off report, ``build/dnr_tile4/signoff/full``):

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.06658 ns (at most 0.04715),
            u_buffer_ctrl.g_channel[7].channel_wdata[230]$_DFFE_PP_/CLK at 0.4242, mean 0.3576;
            1 of 864 port registers over
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dnr_tile4: run once with --record, and commit it
    SIGNOFF FAIL dnr_tile4 (not signed off): 27 passed; failed: clocks, record; not applicable:
    frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, size (145,753 of the 292,000 cells planned), design, structure,
placement, grid, crossings, equiv, bench, coverage, mutants, lvs, electrical, parasitics, slack,
corners, macros, rtl, power (71.4 mW, estimate), gatesim, ir (0.85% on VDD, 0.95% on VSS,
estimate), routing, exceptions, constrained, sdc, goals (tile cycle margin 1,640) and drc (160 of the
die's 800 windows, as the command samples). Sign-off's figures give setup +19.8 ps and hold +8.7 ps,
clock slew 42.9 ps at TT, die 78,551 um2. The run took 53 minutes at eight jobs. The two misses
stand in ``signoff/pending`` under ``dnr_tile4:`` keys.

=================================================  =============  ============================
figure                                             1.1 (run 025)  four lanes (run 029)
=================================================  =============  ============================
synthesized cells                                  113,952        145,966
placed cells                                       128,074        164,144
hold buffers                                       5,620          6,019
repair buffers (``rebuffer*``)                     6,010          7,553
setup at SS, sign-off                              +22.2 ps       +19.8 ps
hold at FF, sign-off                               +5.1 ps        +8.7 ps
clock spread, registers and SRAMs, SS              178.5 ps       192.4 ps
SRAM leads at FF (routed, ps)                      -15.4, +11.7   -17.2, +18.1
SLVT share of placed cells                         6.47%          7.81%
workload standard-cell power, TT                   17.00 mW       29.45 mW
idle / quarter-rate ratio, TT                      5.6% / 28.0%   4.4% / 26.8%
idle / quarter-rate ratio, SS                      12.4% / 35.0%  10.4% / 32.7%
=================================================  =============  ============================

``make worst-paths`` on sign-off's parasitics puts the worst setup end at +15.2 ps in lane 0's
normal stage (``s0_normal`` to ``s1_normal_deviation``, nominal delays in a session a corner) and the
worst hold end at +8.8 ps at the color B even SRAM's write data.

The project's own checks passed 14 of 14 on this layout with their bad inputs (gated flops 99.58%,
SLVT 7.81%, utilization +0.12%, 16 chains of 236 to 1,699 flops shifted through, no unknown
control output after reset, no operand change behind 101,901 invalid taps in 4 lanes, and the
power ratios above). The new ``clock-budget`` check failed:

::

    register CLK pins     25483  min  330.3  mean  359.3  max  469.0
    SRAM clk pins             8  min  276.6  mean  302.7  max  314.8
    FAIL clock budget: clk at 276.6 to 469.0 ps over 25491 registers and SRAMs at SS, spread 192.4 ps,
    SRAM leads -10.3 to 54.0 ps at SS and -17.2 to 18.1 ps at FF; budget 220 to 540 ps, spread 260 ps,
    leads at FF 0 to 80 ps; outside: u_mem_col_a_even.u_macro leads by -17.2 ps at FF, ...

Insertion delay and spread are inside the budget. Six of the eight SRAM leads at FF are below 0.
The lead scheme planned 120 ps at SS on placement parasitics, but its three rounds of delay
buffers reached only 52.9 to 128.6 ps (the clock stage's log), and the routed leads at FF came out
about 50 to 60 ps under the planned ones scaled to FF, as in 1.1. Hold at the SRAM inputs still
passes sign-off (+8.8 ps at FF), because the routed repair pads them. The correction that the
specification names, a slower lead delay buffer on early channel registers in the routed ECO, is
not built yet. The port skew miss is one channel register of the color B odd bank on a port path, clocked 67 ps
after the mean. It hangs straight on the root buffer of its clock gate, whose other channel
registers sit behind a lead delay buffer, and that gate's branch arrives late. Nothing in the flow
holds port registers near the mean arrival; in 1.1 the tree happened to keep them within the
limit.

Not run in this pass: the hand-off views and their read-back (``make views``), and the record and
release bars, which belong to the derivative's release.
