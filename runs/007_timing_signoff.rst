Sign-off timing on the routed block, shift mode remodelled
==========================================================

The whole run of 50e7a7f stopped every timing check on a timer crash in shift mode (run 006). The
shift constraints were rebuilt in three steps and judged by
``signoff run --only slack,clocks,electrical,sdc,exceptions,constrained,parasitics,corners,crossings``
on the same routed layout, six cores.

``scan_en`` feeds both domains. With two asynchronous shift clocks, its delay against one clock
into the other domain's flops is a crossing that the specification's 0.943 ns bound cannot hold
(setup -5.1 ns on 20,361 endpoints in run 005). A one-period bound breaks the specification's
longest max delay (``set_max_delay: 10 (at most 0.943)``), a false path leaves the crossing
unbounded (``no bound on the paths to ... /SE``), and an exception through the ``scan_en`` net
stops the timer with a segmentation fault.

The tester drives both clock pins from one shift clock, in phase. First both pins got one clock
(commit 789cecc). The crossing went away, but the ring flops were then measured against the core
tree's mean arrival, and hold failed::

    fail hold/shift/SS: -0.20043 ns, u_ring_node.snapshot_sigma_z[4]$_DFFE_PP_/QN to
         u_ring_node.u_core.sigma_z[4]$_DFFE_PP_/D; 47 of 64356 endpoints miss
    fail output_hold/shift/SS: -0.09781 ns, u_ring_node.snapshot_sigma_n[3]$_DFFE_PP_/QN to scan_out[15]

The ring tree inserts about 150 ps and the core tree about 420 ps. Commit cdf197e keeps two clocks
on their own trees, timed together, with the ring ports counted from the ring clock's mean arrival,
and takes the ring-to-core functional paths out of the hold check in shift mode only: no chain
crosses the domains, and with ``scan_en`` high every flop takes its scan input. Then::

    PASS  crossings    8 of 8 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    figures: period_ns=0.943 setup_slack_ns=0.021301 hold_slack_ns=0.004229

So the routed block meets setup by 21.3 ps and hold by 4.2 ps over both modes and all three
corners, with 5% derates, 10% on the macros and the specification's uncertainties. The early run
on a placed block passes sdc, constrained and exceptions with the same constraints. Not judged
here: every check outside the timing group, and the grid fix that came after this layout.
