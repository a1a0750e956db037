Global route and the SRAM channel mouths
========================================

The first global route of the clock-tree database (commit 860f65a, 12 um channels) overflowed by
8,709 tracks, most of them on M6 and M3::

    M3             1838253        582659           31.70%             0 /  4 / 1484
    M6             1125888        544078           48.32%             3 /  0 / 4083
    Total          8761823       3047085           34.78%            10 / 10 / 8709
    Tightest area (161.9, 104.9) (164.2, 107.2) um: 152% of what detailed routing can fill

The congestion map put the overflow in and around the SRAM channels, worst at their mouths (the
south ends) and along the macros beside the normal-depth and color B channels. About 1,050 nets
leave each channel: both banks' read data (512 bits), and the write data and address that the
channel registers take from the logic below. A 12 um channel has about 500 vertical tracks after
derating, so the rest detoured over the macros on M6 and back down on M5 and M7.

The fixes, in the order they were tried:

=================================================================  ==================
change                                                             overflow (tracks)
=================================================================  ==================
12 um channels, stock adjustment 0.25                              8,709
channels 24 um wide                                                1,925
global-route adjustment 0.15 on M2 to M7                           601
soft placement blockage 10 um below each mouth                     262
channels 30 um wide, blockage 15 um deep                           144
adjustment 0.25 on M2 (pin access), 0.10 on M3 to M7               56
blockage 20 um deep, 10 um wider than the channel on each side     20
=================================================================  ==================

The last rows are over the derated capacity only: the router reports ``all have free tracks``
for the remaining edges. The SRAM row now ends 353 um from the west edge of the 376 um core, and
the ring node keeps the 23 um beyond it. The architecture's 12 um channel is therefore 30 um in
the flow (``flow/macros.tcl``), and the floorplan check accepts channels of 8 to 32 um.

Detailed routing then ran on the route with 56 tracks over the derated capacity (commit dd383b1):
15,134 markers after the first pass, 0 after the sixth, in 20 s on 8 threads. The sign-off build
routed clean as well, from a global route with 18 tracks over.

What is open: the overflow over the derated capacity is not zero on every netlist (18 to 57
tracks on the last three), though detailed routing closed each time.
