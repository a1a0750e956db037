=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases
through it. A second review of the plan raised four more cases. Each fault that held is below with
its fix and the test or run that covers it. The bench runs are those of ``tb/dnr_tile_tb.sv``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At four lanes a group needs 16 FP16 results every 28 cycles; a shared radix-2 divider at 13
       cycles a quotient gives about 151,900 cycles a tile against 24,000.
     - high
     - The normalizer has a pipelined reciprocal that takes one weight sum a cycle and a multiplier
       shared over the group slot, with a remainder correction that makes each result the exact
       rounded quotient.
     - ``workload`` run: 42,496 cycles a tile at two lanes against 44,000; every tile bit for bit.
   * - R2
     - Pixel (0, 10) with history length 2 reads word ``11 y - 1``, the end of row 9, so far-side
       pixels enter its 3 x 3 mean; rows 0 and 43 read addresses never written.
     - high
     - The mean is clipped to the tile and to in-frame pixels and divides by the count used (1 to 9);
       the variance unit keeps the in-frame bits of the two previous rows.
     - ``review`` run: ``first_frame`` tile (every length 1) and ``frame_corner`` tile, bit for bit.
   * - R3
     - A ring reset of this node in mid-packet makes it read the packet's tail as a header, and all
       later packets are misaligned.
     - high
     - Packets carry first and last markers; after reset a node discards up to the next first byte,
       a first byte always starts a packet, and a packet whose length does not match its markers is
       dropped.
     - ``reset_ring`` run: eight ring resets in mid-packet, then the following packets checked.
   * - R4
     - In pass 3 with ``col_ready`` low and the colour FIFO full, ``rst_n`` is asserted; push and pop
       are 0, the FIFO's clock gate stays closed and ``col_valid`` stays 1 after the reset.
     - medium
     - Every clock gate's enable includes its domain's synchronized reset, the block gate too.
     - ``reset_core`` run: reset in pass 3 with both sinks stopped, and reset of an idle core, each
       followed by valids low and a correct tile.
   * - R5
     - After a core reset ``in_ready`` rises at once and the settings handshake completes 20 to 35
       cycles into the tile, so one tile sees two sets of settings.
     - medium
     - The core captures settings only between tiles, with the lanes drained; after a core reset
       ``in_ready`` stays low until the first capture completes.
     - ``ring`` run (a write during a tile applies from the next tile); ``reset_core`` run (a tile
       offered in the first cycle after the reset ends).
   * - R6
     - fx = fy = 0, tap 00 rejected and tap 11 accepted: the valid weight sum is 0 and the
       renormalizing reciprocal divides by 0; a sky pixel in the filter gives 0/0.
     - medium
     - History is used only with a valid weight sum above 0; the centre tap's edge weight is exactly
       1, so a filter weight sum is at least 144/1024; non-finite FP16 inputs have defined values.
     - ``review`` run: ``edge_cases`` tile (that footprint, sky pixels, NaN, infinities, negative
       values), bit for bit.
   * - R7
     - The block gate closes while the registered ``in_ready`` is high, so the next tile's first pixel
       transfers but is never captured; with ``in_ready`` low nothing clocks ``in_valid``.
     - medium
     - The ingress handshake, the crossings and the tile control stay on the free-running clock;
       ``in_ready`` is low while the block gate is closed, and the gate opens on the registered
       ``in_valid``.
     - ``idle`` and ``quarter`` runs, idle to busy on every tile, bit for bit.
   * - R8
     - Operator counts give about 68,000 placed cells at four lanes, not 50,000.
     - medium
     - The unit table is re-estimated with hold buffers, clock tree and repair; ``LANES`` is set at
       the first synthesis to come nearest 50,000 placed cells; the outline is a formula.
     - ``runs/001_first_synthesis.rst``: cells by unit and the choice of two lanes. The count is
       still 2.7 times the estimate, which stays open.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A firefly of luminance 300 gives m2 = 90,000, which rounds to infinity in FP16; the infinity
       stays in the history and the blend keeps it.
     - medium
     - Luminance is clamped at 255.0 before both moments, so m2 is at most 65,025; all FP16 results
       saturate at 65504; history taps with non-finite moments or colour are invalid.
     - ``review`` run: ``fireflies`` and ``edge_cases`` tiles, bit for bit.
   * - S2
     - ``rst_n`` alone in mid-tile while the source keeps sending: the block takes pixel 900 as
       (0, 0) and every later tile is shifted.
     - medium
     - A tile-start bit in the ingress beat (bit 665); at raster position 0 the ingress drops beats
       without it. Both egress streams mark their first beat (``col_first``, ``hist_first``).
     - ``reset_core`` run: reset in mid-ingress while the source carries on.
   * - S3
     - A last marker alone cannot show where a packet starts after reset: a node either swallows the
       first packet or decodes a tail as a header.
     - medium
     - ``ring_rx_first`` and ``ring_tx_first`` mark the first byte; a node waits for one after reset,
       and a first byte always starts a new packet.
     - ``reset_ring`` run: the first byte after the release is taken at the third edge, and resets
       in mid-packet.
   * - S4
     - After ``ring_rst_n`` alone the registers read their defaults while the core keeps filtering
       with the old settings.
     - medium
     - Leaving ring reset sets the change flag, so the core captures the reset values before its
       next tile.
     - ``reset_ring`` run: a ring reset between tiles, then a tile compared with the model at the
       default settings.

Channel width review
====================

The SRAM pair channels were widened from the plan's 12 um to 30 um after global routing
(``runs/004_global_route.rst``). That change was reviewed the same way, on the frozen outline and the
routed layout of commit e1404c1. The cases that held: the row (352.82 um) fits the 364.50 um core
clear of the keep-out; about 1,050 nets leave each channel mouth against about 1,580 derated vertical
tracks; the longest read-data path (col_a_even to the window select, 274 um) takes about 190 ps of the
500 ps budget; write setup into the macros keeps over 400 ps; the grid gives each channel five strap
pairs; and the logic below the row fills 61% of its area against the 62% placement target. The
faults that held are below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - At FF the moments even macro is clocked at 229.0 ps and its address register
       ``channel_addr[6]`` at 206.8 ps, so the macro lags its own channel register by 22.2 ps. Hold
       repair puts 37 buffers on 35 macro inputs of the moments and colour B pairs, against the
       plan's rule of no delay cells there. The clock stage did not warn, because it compares each
       macro with the mean of all gated registers. Moving colour B 63 um east made its branch 237 um
       long with three repeaters.
     - low
     - The clock stage reports each macro's lead over its own channel registers, and gives every
       channel register clocked less than 80 ps after its macro a delay buffer on its clock pin.
       The early registers were the moments odd bank's address registers, on a gated tree one
       level shallower than the rest. In run 012 the leads are 80.0 to 95.9 ps at every bank, and
       at FF no macro input carries a hold buffer (71 in run 009). The BUFx2 delay buffers gave
       87.9 ps of clock slew at TT against 60 ps (run 013), so a routed ECO swaps them to BUFx6f;
       in run 014 the slew is 33.7 ps, still no macro input has a hold buffer, and the tightest
       macro input holds +9.8 ps at FF. The branches keep their length. In release 1.1 (run 022)
       registers on port paths get no delay buffer, since sign-off holds them near the mean
       arrival, and one macro input (``wd_in[76]`` of the moments odd bank) carries a hold buffer.
       With the 60 um sink clusters of run 024 the channel registers are clocked about 8 ps
       earlier and the branches are unchanged: in run 025 the leads at FF on sign-off's
       parasitics are -15.4 to +11.7 ps (run 022: -3.4 to +33.3 ps), three hold buffers end at
       inputs of the moments odd bank, and its tightest input holds +5.1 ps at FF, the block's
       worst hold end. The lead scheme plans on placement parasitics at SS, which no longer
       foretell the routed leads; the finding is open again on that point for 1.1. For the
       four-lane derivative the routed ECO now measures each lead at FF on the extracted routes
       and adds delay cells to the channel registers that their macro leads by less than 15 ps
       (run 031): seven of the eight leads lie at +7.1 to +17.8 ps at FF on sign-off's
       parasitics, and no macro input of the derivative holds by less than +31.6 ps. The colour B
       odd macro leads by -12.9 ps, because its earliest channel register is on a port path and
       may not move further from the mean arrival; its inputs hold by +33.8 ps without a hold
       buffer, and the miss stands in ``signoff/pending``. The two-lane block keeps release 1.1's
       layout, so the correction reaches it only in a later release.
     - Sign-off hold at FF, and ``make macro-clocks`` (lead, hold buffers and hold slack at each
       macro's inputs) in the run record; for the derivative runs 031 and 032 and the own check
       ``clock-budget``.
   * - C2
     - The row leaves 11.68 um of the core's east end, which the normalizer fills. The ring node
       (152 um2) is placed at the south edge near (277, 10) um while its pins are on the north edge
       at x = 357 to 359 um, so ``ring_rx_ready`` is routed over 245 um.
     - low
     - None. The ring ports have 5 ns budgets and ``ring_clk`` keeps 4,474 ps of setup slack. The
       specification's floorplan section states where the ring node sits.
     - Sign-off timing of the ring ports in both modes.

Four-lane derivative review
===========================

The derivative's plan was reviewed in the same way before its design work, against the
requirements, the original plan, the proposed limits and this block's specification, records and
RTL. The plan was changed for D1 and D2. D3 and D4 were weighed and not taken, for the reasons
given. The bench runs are those of the locked testbench with ``LANES`` at 4 (``CONFIG=dnr_tile4``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - D1
     - A group reserves ``LANES`` entries of each egress FIFO at its first tap and issues only when
       they are free. With the 8-entry FIFOs of 1.1 two four-lane groups hold all of them. In pass 3
       a group's last result is pushed about 76 cycles after its first tap, while group g + 2 would
       issue at cycle 56, so it waits about 23 cycles. Pass 3 has 31 such waits and the centre rows
       of pass 1 another 16, about 1,080 cycles a tile with the sinks always ready. Each cycle added
       between a group's first tap and its last push costs another 47 cycles a tile.
     - medium
     - The egress FIFOs hold ``EGRESS_DEPTH = 4 x LANES`` entries (``rtl/dnr_pkg.sv``), 16 at four
       lanes and still 8 at two, so four groups hold reservations at either lane count and the
       two-lane netlist does not change. The buffer controller's side FIFO keeps
       ``EGRESS_DEPTH / LANES`` entries, 4 at both.
     - ``workload`` run at four lanes, sinks always ready: ``FIGURE tile_cycles`` 22,360 against
       24,000 (23,441 with 8-entry FIFOs in run 001). ``backpressure`` run, bit for bit. The
       two-lane synthesis writes release 1.1's netlist bit for bit (run 027). The record run of
       the derivative's layout (run 032) repeats both in sign-off's bench and gate-level
       simulation, and ``make interface-timing`` gives 16-entry FIFOs at the ports (run 031).
   * - D2
     - The normalizer's first operation starts ``NORM_LEAD`` = 4 cycles after a group's sums are
       valid, and each lane then takes six operations of the shared multiplier, which read the
       lane's held sums in place. At four lanes lane 3's variance operation reads them in cycle 27,
       the cycle in which the next group's sums load. One more register in front of the first
       operation, for example a reciprocal stage added for timing, makes lane 3 read the next
       group's sums, and every fourth pixel of passes 1 and 2 comes out wrong.
     - low
     - ``NORM_LEAD + 6 x LANES <= SLOT_CYCLES`` (28), exactly met at four lanes, is checked when
       the design is elaborated, in the sequencer beside the prefilter lead check. A longer lead
       stops elaboration with "slot too short for the normalizer". The normalizer starts its
       sequence from the same ``NORM_LEAD``.
     - ``make norm-budget-bad``: elaboration with ``NORM_LEAD`` 5 at four lanes fails, in every
       CI run. The four-lane bench runs, every tile bit for bit, on the RTL and on the routed
       netlist of run 032.
   * - D3
     - The derivative's limits set ``cells = 292000``, and with the size check's factor of 1.5
       up to 438,000 synthesized cells pass, three times the estimate.
     - medium, not taken
     - The ceiling follows the rule of the released block's limits, twice the planned size,
       because synthesis settings alone move the count by about half. The limits file's comment
       states the check's factor.
     - The first four-lane synthesis by unit against the estimate (run 027): 145,966 cells
       against about 146,000. Sign-off's size check on the routed layout (run 032).
   * - D4
     - The derivative's limits put no goal on sign-off's clock latency or skew, so any tree that
       meets slack passes sign-off.
     - low, not taken
     - There is no sign-off goal on latency or skew. Sign-off's figures count registers only, not
       the SRAM clock pins, whose lead over the channel registers sets hold at the macro inputs.
       The derivative's insertion delay and skew budget is stated in the specification (section
       Four-lane derivative) and measured over every clock sink, SRAM clock pins included.
     - The own check ``clock-budget`` in ``make signoff``, which fails outside the budget. In
       runs 031 and 032 insertion delay and spread lie inside the budget, and the check fails on
       the colour B odd SRAM's lead (C1 above).

Functional ECO review
=====================

The plan of the functional ECO (releases 1.2 and 2.1, the specification's section Functional ECO)
was reviewed in the same way before its design work, against the requirements, the two earlier
plans and the released block's interface, specification, ring node RTL, sign-off configurations,
flow and own checks. The plan was changed for all five findings. The bench runs are those of the
patched testbench (``CONFIG=dnr_tile_eco`` and ``CONFIG=dnr_tile4_eco``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - At two lanes the ECO adds about 80 spare scan flops with tied clocks. The own scan shift
       check passes only when every scan flop is on a chain (20,342 on chains against 20,422 scan
       flops), and the gated-flop check traces every flop's clock to a buffer or clock gate and
       stops on a tie. Both run in ``make signoff``, so neither release could be signed off.
     - high
     - The own checks that count or trace cells (scan shift, gated flops, SLVT share and the like)
       leave out a ``spare_*`` cell only while its outputs drive nothing but inputs of other
       spares, and print how many they left out. A spare-named cell with any other load counts as
       logic.
     - The own checks on both ECO layouts, with the count left out. A bad input in which a
       spare-named flop drives a load, which must fail.
   * - E2
     - With the revision at 0, synthesis passes the constants into the read multiplexer, merges the
       four zero bits of 0x06 into its read-0 default and shares one tie cell among all constant
       zeros. The ring bytes that carry BUILD[15:12] then depend on no revision net, a tie
       reconnected in metal changes nothing, and the rehearsal's equivalence against revision 1
       fails on a read of 0x06.
     - high
     - Each revision bit has a tie cell of its own, unshared and kept through synthesis and the ECO,
       which drives a real gate of the read path, with an unused tie of the other value beside it.
       The ECO checks that each bit does.
     - ``scripts/eco/revision_ties.py`` on both ECO layouts, seen to fail on a netlist with a
       folded bit. The metal-only rehearsal (``dnr_tile4_metal``): frozen base layers, equiv and
       rtl against the patch at revision 1.
   * - E3
     - Release 1.1 holds by +5.1 ps at FF at the moments SRAM inputs. An ECO route also moves
       neighbouring wires and clock trunks, and shifts of up to 7 ps are known from ECO routes, so
       an end that the ECO never touched can fall to about -2 ps, where a repair confined to the
       touched nets never looks.
     - medium
     - After the ECO route the released flow's routed repair runs over every end of the block under
       its margins (10 ps of hold), and fill comes after it.
     - Sign-off slack on both ECO layouts, and the timing table of the ECO's run record, setup and
       hold against the released figures (within 5 ps, a larger move explained).
   * - E4
     - Sign-off's drc checks 145 of 722 windows at two lanes and 160 of 800 at four. The
       rehearsal's one changed net lies in one or two windows, and only some 16 to 18 of the 80 to
       90 islands fall in a drawn window.
     - medium
     - Further draws of the drc check alone, each with another seed and its own output folder, until
       the rehearsal's net and most islands and ECO cells have been in a drawn window.
     - The run records of the ECO and of the rehearsal, which list the seeds drawn, what they
       covered and what stayed unchecked.
   * - E5
     - Mutants are drawn over the whole design from each expression's text, so the patched copy gets
       nearly the released draw, and no mutant is likely to land on the one new case item of the
       decode.
     - low
     - The ECO sign-off configurations list faults (``[[fault]]``) that the bench must catch: BUILD
       decoded at 0x07, a stuck lanes field, a revision bit read inverted, and a write to 0x06
       that sets the change flag.
     - Sign-off's faults check on ``dnr_tile_eco`` and ``dnr_tile4_eco``, each fault caught by the
       patched bench's BUILD test or another run.
