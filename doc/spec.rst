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
the resets are specified in the Interface specification.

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

205/1024 is just above 0.2, so alpha is never below 0.2 or below one over the length. Each channel
blends as ``min(max, (alpha * now + (1024 - alpha) * history + 512) >> 10)``, where now is the
current colour, ``m1 = L`` and ``m2 = (L * L + 8) >> 4``. The results go to the buffers as FP16:
colour and m1 from U8.10, m2 from U16.16.

Variance unit
=============

For a pixel with a new length of at least 4 the variance is ``m2 - m1^2`` from its own moments. For a
shorter history it uses the mean moments of the 3 x 3 neighbourhood, clipped to the tile and to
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
(U8.10 colour, at most 1024 * (2^18 - 1) < 2^28) and ``A_v = sum (w^2 * var) >> 13`` (at most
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
chain crosses the domains, so the functional paths between them carry nothing while shifting. Each reset is synchronized in its own domain by two flops and then acts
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
