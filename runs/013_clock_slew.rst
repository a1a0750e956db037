Whole sign-off of the 2:1 layout: clock slew at the lead delay buffers
======================================================================

Run 013 was the whole sign-off (``make signoff`` with the record option, six jobs) of a clean clone
of commit 1d22cdf, the 2:1 layout of run 012. It failed one check::

    FAIL  clocks       14 of 16 items passed, 2172 s
            fail slew/func/TT: 87.876 ps (at most 60), u_buffer_ctrl.g_channel[1].channel_wdata[61]$_DFFE_PP_/CLK; 192 of 20342 pins over
            fail slew/shift/TT: 87.876 ps (at most 60), u_buffer_ctrl.g_channel[1].channel_wdata[61]$_DFFE_PP_/CLK; 192 of 20342 pins over
    SIGNOFF FAIL dnr_tile (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 27 other checks passed, with setup +15.5 ps at SS, hold +10.8 ps and 62.5 mW of workload power
(estimate). The own checks and the read-back of the views passed. The record option was refused in
the same call as the release option, so ``runs/signoff.csv`` kept run 009's figures.

Diagnosis
---------

The 192 pins are clock pins of channel registers behind the delay buffers that run 012 added
(``flow/sram_clocks.tcl``, C1 of the design review): BUFx2 cells, each driving one leaf net's early
registers, up to 32 clock pins. The flow times clock slew only against the cells' own limit (320 ps),
not against the specification's 60 ps, so nothing in the flow saw it. On the routed database of
1d22cdf, with TT libraries and the flow's extraction, the worst slew behind those buffers is 59.6 ps
where sign-off reads 87.9 ps; with each candidate master swapped in on the same wires:

=====================  ==========================  ===========================================
delay buffer           flow's TT slew (ps)         scaled by sign-off's 87.9 / 59.6 (ps)
=====================  ==========================  ===========================================
BUFx2 (run 012)        59.6                        87.9 (measured)
BUFx2, SLVT            53.3                        79
BUFx3                  41.3                        61
BUFx4f                 31.9                        47
BUFx4f, SLVT           28.6                        42
BUFx6f                 22.9                        34
=====================  ==========================  ===========================================

Swapping the master where the buffers are inserted (after the tree, before global route) was tried
first, at eight threads from the same placement:

=================  =========================================================  =======================
delay buffer       global route after repairs                                 setup at global route
=================  =========================================================  =======================
BUFx2 (1d22cdf)    no edge over capacity; tightest 120% at (217.7, 100.3)     +3.7 ps
BUFx12             2 edges 1 track over, at (80, 11) and (117, 11)             +3.7 ps
BUFx6f             4 edges 1 track over                                       not read
BUFx4f             1 edge 1 track over, at (210, 100.3)                       missed, TNS -7.5 ps
=================  =========================================================  =======================

Every edge over the adjusted capacity still had free tracks. The two at y = 11 um lie in the temporal
unit's dense south band, crossed by the ingress ports' long rebuffered nets to capture registers up to
200 um east of their pins; the one at (210, 100.3) is the central channel mouth, the layout's tightest
area in every run. A fresh global route of the BUFx12 database, without the incremental repairs,
also ended one edge over. So any change ahead of global route moves the last overflow edge about by
chance in areas that run at 100 to 120% of what detailed routing can fill (2.3% of the die); the
master of these buffers is not its cause.

Fix
---

The swap is now an ECO on the routed database (``flow/lead_buffer_eco.tcl``, run by the routed repair
ahead of its hold repair): the lead delay buffers take BUFx6f, with the most margin in the table,
are legalized and routed again, and the hold repair on extracted parasitics then sees their delay.
Placement, tree and global route stay those of 1d22cdf, whose global route ends with no edge over
capacity. On commit a100fc3, built at eight threads:

* global route identical to 1d22cdf (tightest area 120% at (217.7, 100.3), no edge over capacity);
* 69 lead delay buffers swapped, driving 620 clock pins; largest legalization move 0.6 um; 194 nets
  routed again; detailed routing with no violation;
* the routed hold repair inserts 191 buffers, as on 1d22cdf;
* worst slew behind the lead buffers on the flow's TT extraction: 59.6 to 22.9 ps;
* the flow's final report: setup +8.5 ps at SS (unchanged), hold +12.1 ps at FF (was +8.0).

Run 014 is the whole sign-off of that commit.
