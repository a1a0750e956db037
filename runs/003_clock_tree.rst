Clock tree and the SRAM clock branches
======================================

These runs took the placed block of commit 860f65a (133,117 synthesized cells, two lanes) through
the clock tree stage, and led to commit dd383b1. Each tree is timed at SS and FF on placement
parasitics, after the constraints are read again with the tree built.

The stock tree
--------------

The tree builder with a BUFx12 tree and clock wires priced on M5 gave a balanced register tree
(latency 332 to 488 ps at SS), but it balanced each macro's clock pin against the registers too.
The SRAM clock gates sat where the placer had put them, up to 85 um from their macros, so the
macro pins were clocked 50 to 130 ps after the channel registers that drive them, with edges of
160 ps::

    u_mem_nd_even.u_macro/clk    arrival 512.4 ps  slew 164.0 ps
    u_mem_col_a_odd.u_macro/clk  arrival 422.1 ps  slew 160.6 ps

The channel registers had slow edges as well (up to 149 ps at SS), because the legalizer keeps
cells that are not in a region's group out of it, so the leaf buffers of the channel registers
stood outside the channels.

The fix
-------

``flow/sram_clocks.tcl`` builds the SRAM clocks after the tree. A root buffer beside the block
gate feeds one branch per buffer pair, with a repeater about every 100 um along the row and up
the channel, and the last repeater drives both banks' clock gates, which are moved beside the
macros' clock pins together with their buffers. Gates, their buffers and the channel repeaters
join the channel's group, and so do the leaf buffers of the channel registers, placed at the
centre of their registers. ``-sink_clustering_max_diameter 20`` keeps the leaf clusters small.

A trial with the macros turned upside down (clock pins at the foot of the channels) gave leads
of 38 to 104 ps and only 13 hold cells at the macro inputs, but the read data then left at the top
of the channels: placed WNS fell from -15 to -140 ps on the window select, and global routing
overflowed by 6,962 tracks. It was dropped.

========================================  ===============  ==================  ==================
figure (SS unless noted)                  stock tree       taps on the tree    own branch (dd383b1)
========================================  ===============  ==================  ==================
macro clock lead over gated registers     -130 to -50 ps   -10 to +16 ps       +11 to +96 ps
macro clock pin slew                      160 to 167 ps    23 ps               23 ps
slowest register clock slew               149 ps           38 ps               38 ps
hold cells after repair                   not repaired     2,868               2,117
hold cells on the way to a macro pin      not repaired     778                 231
setup WNS after repair                    not repaired     +19.4 ps            +16.0 ps
hold WNS after repair (FF)                not repaired     +10.0 ps            +10.0 ps
========================================  ===============  ==================  ==================

On the netlist of the sign-off build (113,952 cells, 774 inferred clock gates) the leads were 55 to
118 ps. The far channels (moments at the west end) gain least, since every 100 um of repeated
wire costs about as much as the tree's own last levels.

What is open
------------

The sign-off build took 5,939 hold cells. Some 3,800 of them pad scan inputs (SI) between
neighbouring flops of different gated branches, since the chains are stitched by location alone.
Stitching each chain along its clock gates first would save most of them. Clock skew on the gated
tree was 94 ps at SS by the tree builder's count.
