=========================
dnr_tile specification
=========================

``dnr_tile`` is the denoiser tile of a GPU's render output. It takes one 44 x 44 pixel region at a
time (a 16 x 16 output block plus a 14-pixel apron), blends each pixel with its reprojected history,
estimates the luminance variance, and runs three a-trous passes of a 5 x 5 B3-spline filter whose
weights are edge-stopped on depth, normal and luminance. The 16 x 16 centre leaves as denoised colour
with its variance, and the first pass's colour leaves with the new moments and history length as the
next frame's history.

The block is one flat ASAP7 partition closed at 1.06 GHz (0.943 ns) at the SS corner (0.63 V,
100 C), with eight SRAM macros. The reference model ``model/dnr_model.py`` implements every number of
this document as integer operations, and the RTL matches it bit for bit. Ports, the register ring and
the resets are specified in the Interface specification. The released block has two filter lanes,
and a four-lane derivative of it is given in "Four-lane derivative". Releases 1.2 and 2.1 add a build
register and spare cells to both by the ECO of "Functional ECO".

.. contents::
   :local:
   :depth: 1

Data flow
=========

One ingress beat carries one pixel, in raster order over the tile. The temporal unit processes one
pixel a cycle and writes its results four pixels to a word into the normal-depth, moments and colour
B buffers. The variance unit follows one row and two words behind, reads the moments back, and writes
colour with variance into colour A. Then the filter lanes run three passes, each over a smaller
region, reading one buffer and writing the other:

========  =====  ==========  ======  ======  ==============================
pass      step   region      reads   writes  also
========  =====  ==========  ======  ======  ==============================
1         1      2 .. 41     A       B       history egress for 14 .. 29
2         2      6 .. 37     B       A
3         4      14 .. 29    A       --      colour egress
========  =====  ==========  ======  ======  ==============================

A tap reaches ``2 * step`` pixels and the variance prefilter one more, so every read of a pass falls
inside the region that the previous pass wrote (pass 3 reads 6 .. 37, pass 2 reads 2 .. 41, pass 1
reads 0 .. 43). The apron of 14 pixels is exactly the reach of the three passes, 2 + 4 + 8.

Number formats
==============

Interfaces and buffers carry IEEE FP16. Inside the block every quantity is unsigned fixed point:

===============  ========  ====================================================
quantity         format    notes
===============  ========  ====================================================
colour, m1       U8.10     18 bits, 0 to 255.999
m2               U16.16    32 bits
variance         U8.16     24 bits, saturates at 255.99998
luminance        U8.10     clamped at 255.0
filter weight    U0.10     fraction of 1024; kernel times edge weight
edge exponent    U6.6      saturates at 4095 (63.98)
accumulators     U28       weight sum 11 bits, colour and variance 28 bits
===============  ========  ====================================================

FP16 to fixed point
-------------------

A finite, non-negative FP16 value is rounded to the nearest multiple of the format's step, ties to
even, and saturates at the format's maximum. Every other code has one fixed meaning:

=====================  ======================
input                  fixed-point value
=====================  ======================
NaN (any payload)      0
+Inf                   format maximum
-Inf, negative, -0     0
subnormal              rounded like any value
=====================  ======================

So no internal value is ever non-finite, and colour above 255.999 saturates. We filter exposure-scaled
radiance, so 255 leaves ample headroom; emitters brighter than that leave the tile at 256.0.

Fixed point to FP16
-------------------

Every FP16 result is the exact value rounded to nearest, ties to even. A value above 65504 gives
65504 (0x7BFF), so no output is ever infinite. The normalized filter results are defined as exact
rational quotients rounded this way (see "Normalization"); the RTL reaches them by a reciprocal, a
product and a remainder correction.

Luminance
---------

``L = min(255.0, (218 R + 732 G + 74 B + 512) >> 10)`` on U8.10 colour, the Rec. 709 weights over
1024. The clamp keeps ``L^2`` at most 65,025, so the second moment always fits FP16: a firefly of
luminance 300 gives m2 = 65,025, not infinity.

Temporal unit
=============

Inputs per pixel are the current colour and normal-depth, four history taps (colour, m1, m2,
normal-depth, length), the bilinear fractions fx and fy (unsigned 10-bit, units of 1/1024) and one
bit per tap saying the tap lay inside the previous frame. Tap ``i`` sits at ``(i mod 2, i div 2)``.

Consistency tests
-----------------

A tap is valid when all of these hold:

* its in-previous-frame bit is set;
* the current pixel and the tap both have a finite depth and a non-zero normal;
* the tap's three colours, m1 and m2 are finite;
* ``|z_tap - z_cur| * 1024 <= DEPTH_TOL * |z_cur|``, on the exact FP16 depth values (as integers in
  units of 2^-24, so the test is exact over the whole FP16 range);
* ``n_tap . n_cur >= (NORMAL_THR * 511^2) >> 10``, normals being signed 10-bit with 511 as 1.0.

Rejecting taps with non-finite moments keeps an infinity or NaN that reached the history from ever
coming back into the blend.

Bilinear weights and renormalization
------------------------------------

With ``a = (1024 - fx, fx)`` and ``b = (1024 - fy, fy)`` the tap weights are
``w_i = (a[i mod 2] * b[i div 2] + 512) >> 10`` (0 to 1024). ``S`` is the sum of the valid taps'
weights. History is used only when ``S > 0``; otherwise the length restarts at 1 and alpha is 1. For
example fx = fy = 0 gives weights 1024, 0, 0, 0: if tap 0 fails its test and tap 3 passes, ``S`` is 0
and the pixel starts a new history, although one tap passed.

With history, ``r = floor(2^20 / S)`` (a 64-segment quadratic table and one remainder test give it
exactly) and each valid tap gets ``nw_i = (w_i * r + 512) >> 10``
(invalid taps 0). The resampled history of each channel is ``min(max, (sum nw_i * x_i + 512) >> 10)``,
for colour and m1 in U8.10 and m2 in U16.16.

Length and blend
----------------

The new length is ``min(255, 1 + max length of the valid taps with non-zero weight)``, or 1 without
history. Alpha follows the new length:

======  ===========
length  alpha/1024
======  ===========
1       1024
2       512
3       341
4       256
5+      205
======  ===========

Each entry is the larger of 0.2 and one over the length, rounded to the nearest 1/1024. Alpha is
therefore never below 0.2, and lies within 1/2048 of the larger of 0.2 and one over the length (341/1024
at length 3 is just under one third). Each channel
blends as ``min(max, (alpha * now + (1024 - alpha) * history + 512) >> 10)``, where now is the
current colour, ``m1 = L`` and ``m2 = (L * L + 8) >> 4``. The results go to the buffers as FP16:
colour and m1 from U8.10, m2 from U16.16.

Variance unit
=============

For a pixel with a new length of at least 4 the variance comes from its own moments, with the
rounding and clamps of the neighbourhood formula below: ``min(255.99998, max(0, m2 - ((m1 * m1 +
8) >> 4)))``. For a shorter history it uses the mean moments of the 3 x 3 neighbourhood, clipped to the tile and to
in-frame pixels:

* ``n`` is the number of neighbourhood pixels (centre included) inside the tile with their in-frame
  bit set; with ``n = 0`` the variance is 0;
* ``M1 = (sum m1 * R[n]) >> 20`` and ``M2 = (sum m2 * R[n]) >> 20`` with ``R[n] = ceil(2^20 / n)``;
* variance ``= min(255.99998, max(0, M2 - ((M1 * M1 + 8) >> 4)))`` in U8.16.

m1 and m2 are the FP16 values read back from the moments buffer, converted to U8.10 and U16.16. The
clipping answers a pixel at the tile edge: for pixel (0, 10) the left neighbours are outside the tile
and do not count, although word ``11 y - 1`` holds pixels of row 9.

Filter passes
=============

Each output centre ``p`` of a pass gathers 25 taps ``q = p + step * (i, j)``, ``i, j`` in -2 .. 2,
with the kernel weight ``k = 4 h[i] h[j]``, ``h = (1, 4, 6, 4, 1)``, so k runs from 4 to 144 and sums
to 1024.

Variance prefilter and reciprocal
---------------------------------

Per centre, ``g = (sum [1 2 1] x [1 2 1] * var + 8) >> 4`` over the 3 x 3 pixels around ``p`` at
spacing 1 (variance in U8.16). Then ``d = isqrt(g)`` (floor, U4.8),
``den = 1 + SIGMA_L * d`` (SIGMA_L is U4.4, so den is in units of 2^-12) and
``rl = floor(2^20 / den)``. The one unit of den is the small constant that keeps a flat region from
dividing by zero.

Edge-stopping weight
--------------------

A tap other than the centre is invalid, and contributes nothing, when it is out of frame, its depth
is not finite or its normal is zero. For a valid tap:

* depth: ``Ez = (|key(z_p) - key(z_q)| * SIGMA_Z) >> 4``, where ``key`` is the FP16 code with the sign
  applied (``-(code & 0x7FFF)`` for negative values). For positive depths the code is about
  ``1024 * log2(z)`` plus a constant, so this is a relative depth difference: 1% of depth is about 15
  codes;
* normal: ``En = (max(0, 511^2 - n_p . n_q) * SIGMA_N) >> 16``;
* luminance: ``El = (|L_p - L_q| * rl) >> 12``, which is ``|dL| / (sigma_l * sqrt(var) + 2^-12)`` in
  U6.6;
* ``E = min(4095, Ez + En + El)`` and the edge weight is ``T[E mod 64] >> (E div 64)`` with
  ``T[f] = round(1024 * 2^(-f/64))``, the 64-entry power-of-two table (1024 down to 518).

The centre tap's edge weight is exactly 1024, whatever its own depth or normal, so a weight sum is
never below 144. The tap weight is ``w = (k * edge) >> 10``.

Accumulation
------------

Each lane accumulates, over its 25 taps, ``W = sum w`` (at most 1024), ``A_c = sum w * c`` for R, G, B
(U8.10 colour, at most 1024 * (2^18 - 1) < 2^28) and ``A_v = sum ((w^2 * var) >> 13)`` (at most
78,400 * 2^24 / 2^13 < 2^28, because ``sum w^2 <= sum k^2 = 78,400``).

Normalization
-------------

``colour_c = FP16(A_c / (1024 W))`` and ``variance = FP16(A_v / (8 W^2))``, each the exact quotient
rounded to nearest even and saturated at 65504. The written pixel has these four FP16 values; the
next pass converts them back to fixed point as above.

Egress
======

Both egress streams cover the 16 x 16 centre (14 .. 29 in x and y) in raster order, 256 beats a tile,
the first one marked:

===================  ==============================================================
stream               beat
===================  ==============================================================
colour (64 bits)     R, G, B after pass 3, variance after pass 3
history (96 bits)    R, G, B after pass 1, m1 and m2 after the blend, length, 8 zeros
===================  ==============================================================

Memories
========

Every buffer is a pair of single-port macros, even and odd words. Pixel ``(x, y)`` lives in word
``g = 11 y + x div 4``, slot ``x mod 4``, bank ``g mod 2``, address ``g div 2``; a tile uses addresses
0 to 241. Four adjacent pixels span words ``g`` and ``g + 1``, which lie in opposite banks, so any
misaligned four-pixel window reads in one cycle.

============  =========================  ==============================================
buffer        macros                     slot of a word
============  =========================  ==============================================
colour A, B   2 x fakeram7_256x256 each  R, G, B, variance (FP16), 64 bits
normal-depth  2 x fakeram7_256x256       normal-depth 48, length 8, in frame 1, 7 zeros
moments       2 x fakeram_256x128        m1, m2 (FP16), 32 bits
============  =========================  ==============================================

The macros have no write mask. Writes are whole words, and where a group of results covers only part
of a word, the write path combines it with the neighbouring group's results; slots outside a pass's
region carry data that no later read selects. The macro's read data is valid only in the cycle after
the read, and the window select registers it in that cycle.

Front-phase bank schedule
-------------------------

During ingress every written word opens a slot of at least four cycles. In slot ``c0 .. c3`` of the
word ``(Y, j)``, with ``P`` the bank of that word and ``Q`` the other one:

==============  ===============  ===============  ===============  ===============  =====================
bank            c0               c1               c2               c3               most in four cycles
==============  ===============  ===============  ===============  ===============  =====================
moments P       write (Y, j)     read (Y-2, j)                     read (Y, j)      3
moments Q                                         read (Y-1, j)                     1
normal-depth P  write                                                               1
colour B P      write                                                               2
colour A P                                                                          1
==============  ===============  ===============  ===============  ===============  =====================

Colour B is read back at ``c7`` for the variance unit's output word, which lands in the next slot
on that slot's other bank, and colour A is written at ``c13``. A row start adds no fourth access,
because slot ``(Y, 0)`` reads word 0 of rows ``Y - 2`` to ``Y`` for the next variance row. The
variance unit reads no normal-depth word: it keeps the in-frame bits of three rows and the
"length at least 4" bits of two rows in registers, taken from the words as they are written. So
ingress never waits for a bank, and the front phase takes 2,011 cycles at full rate.

Tile schedule and throughput
============================

A group is LANES adjacent centres. It costs 28 read cycles: three prefilter rows (LANES + 2 pixels
from ``x0 - 1``) and 25 taps. The three prefilter reads of the next group are issued inside the
current group's slot, which leaves the lane at least 25 cycles to form the next reciprocal. Region
starts are 2 mod 4, so at four lanes the six-pixel prefilter window starts at 1 mod 4 and stays
inside two words.

======  ==================  ===========  ==========================  ======================
lanes   groups              read cycles  with ingress and drains      limit 80,000/lanes + 4,000
======  ==================  ===========  ==========================  ======================
4       400 + 256 + 64      20,160       about 22,300                 24,000
2       800 + 512 + 128     40,320       about 42,450                 44,000
======  ==================  ===========  ==========================  ======================

Ingress adds 1,936 cycles and the variance tail about one row. Each pass drains its writes before the
next starts, and a new tile's ingress starts once pass 3 has read its last tap, so the tail of pass 3
overlaps the next ingress. The testbench's sustained workload measures the figure.

Clocks, resets and gating
=========================

``clk`` (0.943 ns) runs everything but the ring node, which runs on ``ring_clk`` (10 ns, asynchronous).
Scan shift runs both at 10 ns, driven by the tester from one shift clock in phase, so in shift mode
the two clocks are timed together and ``scan_en`` reaches both domains without a crossing. No scan
chain crosses the domains, so the functional paths between them carry nothing while shifting, and
capture pulses ``ring_clk`` and ``clk`` in separate cycles (Integration notes, Scan), so that no path
between the domains is launched and taken by one pulse. Each reset is synchronized in its own domain by two flops and then acts
synchronously, so every flop can be a scan flop. The crossings are the settings capture (four-phase,
started by the core between tiles), the tile-done event (four-phase) and the busy flag (two flops);
The Interface specification gives their rules and the reset lengths.

Clock gates are ICG cells behind ``dnr_clock_gate`` with ``scan_en`` as test enable. A block gate stops
the core datapath when no tile is in flight; it opens on the registered ``in_valid`` and ``in_ready``
is low while it is closed. Pipeline registers load on their stage valids, and synthesis turns those
enables into clock gates. Every enable includes the domain's synchronized reset, so a reset reaches
gated flops. The ingress handshake, the crossings and the tile control stay on the free-running branch.
Each macro's clock is gated by its chip enable. Lanes whose tap is invalid hold their multiplier
input registers, so those multipliers do not toggle.

Floorplan
=========

The outline is a 2:1 rectangle with core area ``(synthesized cell area + 19,567 um2) / 0.54``, fixed at
RTL freeze. The RTL froze at commit e897002. Its synthesis gives 113,952 cells (20,342 registers)
in 16,353 um2, so the core is 364.50 x 182.25 um (66,430 um2, 54.07% filled). The die is 2:1 as
well, 373.14 x 186.57 um (69,617 um2), with margins of 4.32 um to the west and east and 2.16 um to
the south and north. Later RTL changes need a reason from a report, a review or a failing test. The macro row runs along the north edge, 84 um deep: moments, colour A, normal-depth and
colour B from west to east, each pair mirrored (MY and R0) so both banks' pins face one shared channel,
which holds the pair's address and write-data registers. The plan's 12 um channels overflowed global
routing by 8,709 tracks at their mouths, so each channel is 30.26 um wide (53 gcells of the
global router) with a soft placement blockage below its mouth, 30 um deep and 20 um wider than
the channel on each side. The banks' pin edges and the row's lower edge sit on the router's
0.57 um gcell grid, so no gcell at a pin edge is cut by the macro, and the row ends 354.4 um into
the core. The logic fills the
south strip: ingress and temporal at the west below the ingress pins, variance beside moments and A,
the lanes below normal-depth between A and B, normalize and egress toward the east. A 25 x 25 um
keep-out at the south-east corner blocks cells and M1 to M5 for the process and voltage monitor.

Ingress pins sit on the west edge below the macro row, egress pins on the east edge above the
keep-out, ring pins on the north edge at the east end of the macro row, and clocks, resets and scan
on the south edge west of the keep-out. Signals route on M1 to M7; M8 and M9 carry power only.
The placer puts the ring node (767 cells) at the south edge near (275, 11) um, beside the
``ring_clk`` pin, and not under its pins, because the row leaves only 10.1 um at the core's east
end. Its port nets then run up to 245 um, which the 5 ns ring port budgets easily allow.

Timing budget
=============

Of the 943 ps period, 28 ps is setup uncertainty, the 5% derate takes about 45 ps of data path and
20 ps of unshared clock tree, and the scan multiplexer about 18 ps, leaving about 765 ps of logic a
stage. The SRAM read (218 ps plus the 10% derate of a typical-only view) leaves about 500 ps for the
window select. Each multiplier of the weight path and of the normalizer has its own stage, and each
28-bit accumulator is a Sklansky prefix adder, whose carry tree is log2(28) = 5 levels deep, with its
enable in the same cycle. Ingress registers its 672 bits before any fan-out.

Settings and tile boundaries
============================

A tile is processed with one set of settings. The core captures the ring's registers only between
tiles, with the lanes and the normalizer drained, after its own reset or when the ring flags a change.
A ring write during a tile therefore takes effect from the next tile that the core starts after the
capture. Leaving ring reset counts as a change, so after a ring reset alone the core captures the
reset values before its next tile, and the registers that software reads are always the ones in use.

Four-lane derivative
====================

The four-lane derivative, ``dnr_tile4``, is this block with ``LANES`` at 4: the same RTL, function,
ports, memories, clocks and modes, laid out on its own 2:1 outline and signed off to the same
targets. 2560 x 1440 at 60 frames a second is 864,000 tiles a second, which takes 36 two-lane blocks
or 24 four-lane blocks. The two-lane block stays as released (1.1).

Configuration
-------------

The package takes ``LANES`` from the define ``DNR_LANES`` and defaults to 2. The derivative's design
defines ``DNR_LANES=4`` for the RTL and for the testbench. The two-lane design defines nothing, so
its synthesis still writes release 1.1's netlist. The top module and cell stay ``dnr_tile``, so the
locked testbench drives both.

=======================  =========================  ==========================================
item                     two lanes (1.1)            four lanes
=======================  =========================  ==========================================
make configuration       ``CONFIG=dnr_tile``        ``CONFIG=dnr_tile4``
design                   ``designs/dnr_tile.json``  ``designs/dnr_tile4.json``
sign-off configuration   ``signoff/dnr_tile.toml``  ``signoff/dnr_tile4.toml``, which includes
                                                    the locked ``signoff/dnr_tile4.limits.toml``
build folder             ``build/``                 ``build/dnr_tile4/``
lane define              none                       ``DNR_LANES=4``
=======================  =========================  ==========================================

What changes with four lanes
----------------------------

===========================  ==================================  ======================================
part                         two lanes (1.1)                     four lanes
===========================  ==================================  ======================================
group                        2 adjacent centres                  4 adjacent centres
groups in passes 1, 2, 3     800 + 512 + 128                     400 + 256 + 64
prefilter window             4 pixels from ``x0 - 1``            6 pixels from ``x0 - 1`` (1 mod 4),
                                                                 inside two words
normalizer multiplier        first operation at cycle 4, done    first operation at cycle 4, done at
                             at 4 + 6 x 2 = 16 of 28             4 + 6 x 4 = 28 of 28, no spare cycle
egress FIFOs                 8 entries each                      16 entries each
side FIFO (buffer control)   4 entries of 2 x 40 bits            4 entries of 4 x 40 bits
tile cycles (limit)          42,496 (44,000)                     22,360 (24,000)
synthesized cells            113,952 (20,342 registers),         145,966 (25,719 registers),
                             16,353 um2                          20,974.4 um2
scan chains                  16                                  16
die                          373.14 x 186.57 um                  396.36 x 198.18 um, frozen
===========================  ==================================  ======================================

Every SRAM access pattern is the same per group. A group covers four centres instead of two, so a
tile makes about half the filter-pass reads of the two-lane block.

Two rules keep the four-lane schedule at its rate. First, the egress FIFOs hold 4 x ``LANES``
entries (``EGRESS_DEPTH``). A group reserves ``LANES`` entries of each FIFO at its first tap and
issues only when they are free, so four groups can hold reservations at any lane count. With 8
entries at four lanes only two groups could, and pass 3 and the centre rows of pass 1 would wait
about 1,080 cycles a tile for room with the sinks always ready.

Second, the normalizer's shared multiplier starts ``NORM_LEAD`` = 4 cycles after a group's sums are
valid and does six operations a lane, reading the lane's held sums in place. All of them must be
done before the next group's sums load, ``SLOT_CYCLES`` = 28 cycles later::

    NORM_LEAD + 6 x LANES <= SLOT_CYCLES

At four lanes this is exactly met (4 + 24 = 28). The sequencer checks it when the design is
elaborated, beside the prefilter lead check. A stage added in front of the first operation then
stops the build with "slot too short for the normalizer", where it would otherwise make lane 3 read
the next group's sums and spoil every fourth pixel of passes 1 and 2.

Throughput
----------

The testbench's sustained workload measures 22,360 cycles a tile at four lanes (``FIGURE
tile_cycles``, with ``FIGURE lanes`` at 4), against the limit of 24,000 in "Tile schedule and
throughput". At 1.06 GHz one block then filters about 47,400 tiles a second. With every block at
its limit, 24 four-lane blocks give 22.7% more than the 864,000 tiles a second that the frame
needs, where 36 two-lane blocks give 0.4%.

Outline and floorplan
---------------------

The outline follows the rule of "Floorplan": a 2:1 core of ``(synthesized cell area + 19,567 um2) /
0.54``, fixed at the derivative's freeze, and a 2:1 die around it with 4.32 um margins to the west
and east and 2.16 um to the south and north. The first four-lane synthesis gives 20,974.4 um2 of
cells, so the core is 387.72 x 193.86 um (75,163 um2, 53.94% filled) and the die 396.36 x 198.18 um
(78,550 um2), about 6% longer and wider than 1.1's.

The derivative's RTL froze at commit 64668db, since its first full pass (run 029) called for no
RTL change, and the outline above is fixed with it: core 387.72 x 193.86 um (75,163 um2), die
396.36 x 198.18 um (78,550 um2).

=================================  ================================================================
region                             content
=================================  ================================================================
north, the 84 um macro row         as in 1.1: moments, colour A, normal-depth and colour B from west
                                   to east, each pair mirrored about a 30.26 um channel, 354.4 um
                                   long
east end of the row, about 33 um   the ring node, below the ring pins
south strip, about 110 um deep     ingress and temporal at the west, variance below moments and
                                   colour A, the four lanes in a row below normal-depth and colour
                                   B (lane 0 to lane 3 from west to east), normalize and egress at
                                   the east above the keep-out
south-east corner                  25 x 25 um keep-out, no cells and no M1 to M5
=================================  ================================================================

The longer core leaves 33.3 um at the east end of the row, where 1.1 had 10.1 um, so the ring node
can sit under its pins. The normalizer sits between the lanes and egress. Pin sides, pin layers and
the power grid's layers and pitches are those of 1.1, and pin positions scale with the new edges.

Clock insertion delay and skew
------------------------------

In 1.1 the tree reaches registers from 264 to 501 ps at SS through up to 14 buffers and gates, and
the derivative's die is larger. Its insertion delay and skew budget is therefore set here before the
tree is built. The project's own check ``make clock-budget``, part of ``make signoff``, measures
both over every clock sink, the SRAM clock pins included, and fails outside the budget.

The budget holds for ``clk`` at SS on the routed layout with its extracted parasitics, in nominal
delays from a zero source latency at the clock pin (as the integration notes give insertion delay).
It counts every sink of the tree: the clock pins of the registers and of the eight SRAMs. A clock
gate's clock pin is a node of the tree, not a sink (the block gate sits right after the root), and
is reported only.

==============================================  ==========
figure                                          budget
==============================================  ==========
earliest arrival at any sink                    >= 220 ps
latest arrival at any sink                      <= 540 ps
skew, latest less earliest over every sink      <= 260 ps
==============================================  ==========

In 1.1 the registers were clocked at 326 to 457 ps at SS and the SRAMs at 278 to 320 ps, a spread
of 179 ps. The derivative's die is 6% longer and wider and its SRAMs lead their channel registers by
more (below), so the budget allows about 80 ps more at the top and in the spread. The settings
live in ``flow/dnr_tile4.mk``.

SRAM clock lead
---------------

In 1.1 the lead scheme planned each macro's clock lead over its channel registers on placement
parasitics, and the routed leads came out from -15.4 to +11.7 ps at FF, leaving the moments SRAM
inputs +5.1 ps of hold.

Each SRAM's lead is the earliest clock arrival among its channel registers (those that drive its
address, write data and enables) less the arrival at its own clock pin. At FF once routed it must
lie between 0 and 80 ps for every SRAM, so that the data launched by the channel registers holds
for the macro's hold time with a few hold buffers at most. In 1.1 the scheme planned at least 80
ps at SS on placement parasitics (80 to 89 ps were reached), and the routed leads came out
-15.4 to +11.7 ps at FF, about 60 ps under the planned leads scaled to FF (about 0.6 of SS). The
derivative therefore plans 120 ps at SS on placement parasitics (``SRAM_CLOCK_LEAD_PS``), which that
gap puts at about +15 ps at FF, and measures the routed leads at FF in the own check
``clock-budget``. A lead outside the range is a miss of the first pass that the routed ECO must
correct, by a slower lead delay buffer on the early channel registers.

The first pass (run 029) showed why planning alone falls short. The SRAM branch runs about 300 um
from the block gate, up each channel to the clock pins at its north end, through repeaters some
100 um apart, so its delay is mostly wire. At FF the register tree's cells speed up by about 0.6 and
the branch much less, so the colour and moments macros are clocked right at the mean register
arrival at FF (about 210 ps) while they lead it by some 50 ps at SS. The routed ECO swaps the lead
delay buffers to a stronger master for clock slew, which takes a few ps more, and channel
registers on port paths get no planned delay at all, since they must stay near the mean arrival.

The lead is therefore corrected where it is judged. The routed ECO extracts the routed block,
measures each macro's lead at FF (its channel registers' early arrival less its own late arrival),
and puts delay cells (HB2xp67, then HB1xp67 for the rest) ahead of the lead delay buffer of every
group of channel registers that the macro leads by less than 15 ps, or gives such a group a lead
delay buffer of its own. A register on a port path is delayed only while it stays within 35 ps of
the mean arrival at both SS and FF, 12 ps inside sign-off's limit of 47.15 ps.

Registers on port paths
-----------------------

Sign-off holds every register on a port path within 5% of the period (47.15 ps) of the mean clock
arrival at every corner. In the first pass one colour B write-data register was 66.6 ps late at SS.
It hung on the root buffer of a clock gate, an ICGx1 that drove a long wire to that buffer with an
output slew of 176 ps, and 34 gates of the buffer controller slewed over 60 ps in the same way. The
clock tree stage now measures every port register of ``clk`` after the tree, at SS on placement
parasitics. The clock gate of one that is more than 25 ps late takes stronger masters (up to
ICGx5) until its output slews within 60 ps and the register is no longer after the mean, a
register still late takes a buffer of its own on its gate's output, and one more than 25 ps early
takes a delay buffer.

Functional ECO
==============

Releases 1.1 and 2.0 both answer the ID read with 0xD7E1, so software on the ring cannot tell a
two-lane tile (42,496 cycles a tile) from a four-lane one (22,360 cycles). Neither layout holds a
spare cell either, so any later fix would need new base layers. Releases 1.2 (two lanes) and 2.1
(four lanes) add a read-only build register with a metal-programmable revision to the ring node,
and spare cells spread over the whole layout. They are drop-ins for 1.1 and 2.0, with the same
outline, pins, pin order and datapath.

We make the change as an ECO on the released routed databases. The RTL and flow scripts of 1.1 and
2.0 stay as they are, so make still rebuilds both released layouts. The RTL and testbench changes
are patches in ``eco/`` that make applies to a copy, the ECO itself is a script that works on the
released database, and each ECO build has its own sign-off configuration with the released block's
limits, a ``[frozen]`` table and its own targets.

Configuration
-------------

==============  ======================  ========================  ==========================
item            two lanes               four lanes                metal-only rehearsal
==============  ======================  ========================  ==========================
configuration   ``dnr_tile_eco``        ``dnr_tile4_eco``         ``dnr_tile4_metal``
base layout     release 1.1, final DEF  release 2.0, final DEF    the ``dnr_tile4_eco``
                ``fe70c88ff3a0``        ``ad1fe4805a2a``          layout
build folder    ``build/eco/``          ``build/dnr_tile4/eco/``  ``build/dnr_tile4/metal/``
limits          those of ``dnr_tile``   those of ``dnr_tile4``    those of ``dnr_tile4``
metal revision  0                       0                         1
released as     1.2                     2.1                       not released
==============  ======================  ========================  ==========================

Each configuration NAME is built by ``make ... CONFIG=NAME`` from its design ``designs/NAME.json``
and signed off by ``signoff/NAME.toml``, which includes the locked ``signoff/NAME.limits.toml``. The
top module, the cell, the ports, the clocks and the modes are those of the released block.

``make eco-source`` copies ``rtl/`` and ``tb/dnr_tile_tb.sv`` into ``src/`` of the build folder and
applies ``eco/rtl.patch`` and ``eco/tb.patch`` there. The ECO designs name the files of that copy
and add the new BUILD test to the released bench runs. The rehearsal's design also defines
``DNR_METAL_REVISION=1``.

Build register and metal revision
---------------------------------

The ring node decodes BUILD at 0x06 as the Interface specification gives it (section Registers).
Its lanes field is ``LANES``, fixed when the design is elaborated. Its revision field comes from
``dnr_metal_revision`` (instance ``u_ring_node.u_revision``), a small module whose parameter
``REVISION`` takes the define ``DNR_METAL_REVISION`` and is 0 by default. Because the value sits in
a module of its own, synthesis, the equivalence checks and the layout all read it from one place.
The datapath, the settings capture, STATUS, TILE_COUNT, the ports and the clocks do not change.

Each of the four revision bits is driven by a tie cell of its own, and that tie drives a real gate
of the read path. Beside each driving tie stands an unused tie of the other value
(``spare_revision_*``) with its output open. At revision 0 every bit is driven by a TIELO with a
TIEHI beside it. Moving a bit's input from one tie to the other is a change in metal alone, so any
revision from 0 to 15 can be set with the cells already in place.

Left to itself, synthesis would undo this. With the value at 0 it passes the constants into the read
multiplexer, merges the four zero bits into the multiplexer's read-0 default and shares one tie cell
among all constant zeros. BUILD[15:12] would then depend on no revision net, and no metal change
could set a bit. The four driving ties are therefore kept apart and set dont_touch through synthesis
and the ECO. The check ``scripts/eco/revision_ties.py`` traces each bit in the ECO layout's netlist
from its own tie to a gate of the read path, and fails on a netlist in which a bit was folded or its
tie shared.

Spare cells
-----------

Spare cells stand in islands, each holding the same 14 RVT cells:

===========  =====  ==========================================
cell         count  notes
===========  =====  ==========================================
INVx2        2
BUFx2        2
NAND2x1      2
NOR2x1       2
AOI22x1      1
OAI22x1      1
XOR2x1       1
SDFHx1       1      the block's scan flop
TIEHIx1      1      constants for the island and for a change
TIELOx1      1
===========  =====  ==========================================

The islands lie on a grid of at most 50 um pitch over the standard-cell area of the core, outside
the macros, their halos and the keep-out, so that every logic cell has an island within about 35 um
(half the diagonal of a 50 um square is 35.4 um). Together they make about 1% of the placed cells:
about 80 islands (1,120 cells, 0.9% of 128,074) at two lanes and about 90 (1,260 cells, 0.8% of
164,190) at four. Over the roughly 45,000 um2 and 53,000 um2 of standard-cell area this puts the
pitch near 24 um, well inside the bound, so in practice the count sets the grid.

Every input of a spare is tied to the island's TIELO or TIEHI, and the outputs of the other twelve
cells are left open. We tie through the island's own cells because the router leaves a signal pin
on a supply net unrouted. The flop's clock is tied low, off the clock tree, and the flop is on no
scan chain. Every spare is named ``spare_<island>_<type><n>`` and set dont_touch, so that repair,
resizing and leakage recovery leave it alone.

The project's own checks that count or trace cells (scan shift, gated flops, the SLVT share and the
like) leave out a ``spare_*`` cell only while its outputs drive nothing but inputs of other spares,
and print how many cells they left out. A spare-named cell with any other load counts as logic, so a
spare taken into use by a later change is checked like every other cell. Without the rule, the 80
spare flops at two lanes would stand outside the 16 chains and fail the scan shift and gated-flop
checks.

Making the ECO
--------------

1. The released flow rebuilds the released database unchanged. At eight threads its final DEF is
   ``fe70c88ff3a0`` (two lanes) or ``ad1fe4805a2a`` (four lanes), so the ECO starts from exactly
   the released layout.
2. The patched copy is synthesized with the released synthesis script into ``flow/synth/dnr_tile.v``
   of the build folder.
3. The ECO script opens the released routed database and compares its netlist with the new one.
   Registers are matched by name, while gate and net names need not match. The fan-in cones of the
   registers whose logic changed are copied in, and a copied cell keeps its synthesis name where
   that is free, or takes the prefix ``eco_``. Gates that the change leaves dead are removed, and
   the frozen check lists them.
4. The fill is taken out. The new cells, the spare islands and the revision ties are placed on free
   sites with every cell of the released database locked, and new logic is placed next to its
   loads.
5. Global route and detailed route run incrementally over the touched nets.
6. The router also moves neighbouring wires and clock trunks, so an end that the ECO never touched
   can lose a few ps of hold, and release 1.1 holds by only +5.1 ps at FF. The released flow's
   routed repair therefore runs over every end of the block that is under its margins (10 ps of
   hold on extracted parasitics, then slew and capacitance), not only over the touched nets. Hold
   buffers that it adds are new cells on free sites.
7. Fill goes back last. Every released filler that no new cell covers returns under its own name
   and place, and new fill closes the gaps. Extraction and timing follow the released flow, and
   the final database, DEF, netlist, GDS and SDC are written under the ECO's build folder with the
   flow's usual names (``flow/orfs/results/asap7/dnr_tile/base/6_final.odb``,
   ``flow/final/dnr_tile.def`` and so on), from which the views are built.

Metal-only changes
------------------

From 1.2 and 2.1 on, a fix that the spares and revision ties can carry is made in metal and vias
alone, with the same cells in the same places, so only the metal masks change. There are two kinds
of edit:

* a revision bit is moved from its tie to the other-value tie beside it, which every metal change
  does to raise BUILD[15:12];
* spare gates of the nearest islands are wired into the logic, their inputs taken off the island's
  ties.

The change is written as an RTL patch like the ECO's, with the new ``REVISION``, so that the
equivalence checks prove the new layout against it. On the final database the edited nets lose
their wires, are reconnected, and are routed again by incremental global and detailed route. The
cells, their placement and the fill stay as they are.

The four-lane rehearsal ``dnr_tile4_metal`` makes one such change before one is needed. From the
``dnr_tile4_eco`` layout it sets revision 1 by moving bit 0 (BUILD[12]) from its TIELO to the TIEHI
beside it, so BUILD reads 0x1004.

Checks
------

===================  ==========================================================================
check                target
===================  ==========================================================================
frozen               against the released final DEF: ports, pins, pin order, outline and the
                     placement of every released cell kept, each exception (removed dead gates,
                     fill) listed with its reason
equivalence          sign-off's equiv against the patched synthesis and rtl against the patched
                     RTL
timing               setup and hold at least 0 in both modes at every corner, and within 5 ps of
                     the released figures (setup +22.2 ps and hold +5.1 ps at FF for 1.1,
                     +18.5 and +9.2 ps for 2.0), a larger move explained in the run record
bench                every released bench run on the patched copy, and a test that reads BUILD
                     and every unmapped address and writes each of them, in both configurations
faults               each fault of the ECO configurations caught by the bench: BUILD decoded at
                     0x07, a stuck lanes field, a revision bit read inverted, and a write to
                     0x06 that sets the change flag
revision ties        each bit on its own tie with the other value beside it
                     (``scripts/eco/revision_ties.py``)
spares               count by island and type, the largest distance from a logic cell to its
                     nearest island, and the leakage that the spares add at TT and SS
own checks           as for the released block, with the spare rule above
LVS, DRC             clean, with further DRC draws (below)
rehearsal            from the four-lane ECO layout: the frozen check of the base layers (the same
                     cells in the same places, fill too) against that layout, equiv and rtl
                     against the patch at revision 1, LVS, DRC and slack
===================  ==========================================================================

Sign-off's drc draws about a fifth of the die's windows (145 of 722 at two lanes, 160 of 800 at
four), so it would see only some 16 to 18 of the islands and seldom the rehearsal's one changed net.
Further draws of the drc check alone, each with its own seed and output folder, run until that net
and most islands and ECO cells have lain in a drawn window. The run record lists what was drawn and
what stayed unchecked.
