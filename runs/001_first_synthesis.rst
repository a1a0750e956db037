First synthesis and the lane count
==================================

The first synthesis of the complete RTL (commit 1f019d9, four lanes) at the SS corner, 0.943 ns,
LVT, RVT and SLVT libraries, with registers kept, gave 169,121 cells and 24,452 registers in
23,275 um2 of cells (42,538 um2 with the eight macros). The count by unit:

====================  =======  =========  ========
unit                  cells    registers  um2
====================  =======  =========  ========
u_temporal            56,402   7,105      7,930
g_lane[0..3], each    15,500   1,703      2,046
u_variance            13,542   1,878      1,808
u_buffer_ctrl         9,983    3,343      1,654
u_ingress             6,435    1,995      981
u_normalize           6,217    707        833
u_egress              4,509    1,480      744
u_window              4,321    741        670
top level glue        4,102    0          238
u_ring_node           1,024    291        155
u_sequencer           536      95         72
total                 169,113  24,452     23,275
====================  =======  =========  ========

Against the plan's estimate the temporal unit is three times larger (every stage of its 13-stage
pipeline carries the history fields it still needs, and the four exact 42-bit depth tests, 20
resample multipliers and five blends run at one pixel a cycle), and each lane is 2.5 times larger
(its 7-stage weight pipeline carries colour and variance, and the exact reciprocal, square root and
eight multipliers are all full width).

The plan sets ``LANES`` at the first synthesis to come nearest 50,000 placed cells. Both choices are
far above it: about 169,000 cells at four lanes and about 138,000 at two, before hold buffers, clock
tree and repair. Two lanes is nearer, so ``LANES`` is 2. At two lanes a tile takes 42,496 cycles in
the integration check (limit 44,000); at four it took 23,441 (limit 24,000).

What it leaves open: the cell count is still 2.8 times the requirements' estimate of 50,000. The
largest savings are in the temporal unit's pipeline registers and in the lanes' carried operands;
they are the next work on size.
