Routed block and the first timing sign-off
==========================================

The routed block of commit dd383b1 was timed on extracted parasitics at both corners
(``flow/report_routed.tcl``): setup +15.3 ps at SS, hold +9.9 ps at FF and +24.9 ps at SS, no
slew, capacitance or fanout misses by the layout tool's count. After the synthesis change to
inferred clock gates (117,144 cells) the same flow gave +9.3 ps, +7.3 ps and +22.0 ps.

Sign-off's timing and electrical checks (``--only slack,clocks,electrical``, 30 minutes) then
passed the functional mode at SS, TT and FF, and failed two things::

    fail setup/shift/SS: -5.1337 ns (at least 0), scan_en to u_ring_reset_sync.sync[0]$_DFF_P_/SE;
         20361 of 65763 endpoints miss
    fail slew/func/SS: 1 pins over; worst rebuffer15856/Y 0.3222 ns (at most 0.32)

The shift failure was in the constraints. ``scan_en`` is read in both domains and has an input
delay of 5 ns against each clock, and the crossing bound of 943 ps between the clocks also took
the path from its ``clk`` delay to the ring flops, and from its ``ring_clk`` delay to the core
flops. Those two paths are now false in shift mode (``constraints/dnr_tile_shift.sdc``), while
each domain's own delay still bounds its registers: the worst scan_en path then has 4,058 ps of
slack. The slew miss is 2 ps on one rebuffered net, left by repair on placement estimates, so the
repairs now keep 10% under the limits (``SLEW_MARGIN``).

========================================  ===============  ==============
figure                                    dd383b1          117,144 cells
========================================  ===============  ==============
setup WNS at SS (extracted)               +15.3 ps         +9.3 ps
setup TNS at SS                           0                0
hold WNS at FF                            +9.9 ps          +7.3 ps
hold WNS at SS                            +24.9 ps         +22.0 ps
router markers                            0                0
sign-off slack, functional mode           not run          pass
sign-off slack, shift mode                not run          -5.13 ns
========================================  ===============  ==============

Not checked in these runs: the rest of sign-off (function, equivalence, crossings, layout, power,
IR drop, DRC and LVS), which the full run covers.
