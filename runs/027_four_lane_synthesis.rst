First four-lane synthesis
=========================

Run 027 was ``make synth CONFIG=dnr_tile4 THREADS=8`` on the working tree of commit 178b5b1 with
the derivative's RTL changes: ``LANES`` from the ``DNR_LANES`` define, egress FIFOs of 4 x
``LANES`` entries, and the normalizer's lead as a package constant with its elaboration check.
Synthesis ran at SS with the settings of release 1.1 and gave 145,966 cells (25,719 registers,
998 clock gates) in 20,974.4 um2, from ``build/dnr_tile4/flow/synth/units.txt``::

    total                      145966      25719    20974.4
    macros: 8, 19567.0 um2

The two-lane synthesis of the same tree (``make synth``) wrote release 1.1's netlist bit for bit.
``build/flow/synth/dnr_tile.v`` has sha256 ``b34a2dd17c11d725...``, as the netlist of the release
run's build does. Both syntheses were repeated at one thread into folders of their own and wrote
the same two netlists (four lanes ``e42135496299``).

Against the estimate
--------------------

The derivative's plan gave these estimates, the 16-entry egress FIFOs included:

======================  ===================  ===================  ===================
figure                  1.1                  plan                 run 027
======================  ===================  ===================  ===================
synthesized cells       113,952              about 146,000        145,966
cell area               16,353 um2           about 21,000 um2     20,974.4 um2
registers               20,342               about 25,400         25,719
cells per lane          13,931 and 13,835    about 13,900         13,643 to 13,884
egress FIFO entries     8                    16                   16
======================  ===================  ===================  ===================

By unit, in the form of the size page's table, with 1.1's cells beside them:

=================  =======  =======  =========  ===========  =======  ==========
unit               1.1      cells    registers  clock gates  logic    area (um2)
=================  =======  =======  =========  ===========  =======  ==========
ingress            4,102    4,111    1,995      65           2,051    740.9
temporal           51,110   51,283   7,105      228          43,950   7,120.2
variance           11,395   11,353   1,878      120          9,355    1,591.6
buffer controller  5,437    6,013    3,296      113          2,604    1,247.7
window             2,429    3,548    741        24           2,783    586.3
sequencer          547      556      107        9            440      73.7
lane 0             13,931   13,783   1,704      64           12,015   1,873.1
lane 1             13,835   13,688   1,703      64           11,921   1,859.2
lane 2                      13,643   1,703      64           11,876   1,857.0
lane 3                      13,884   1,703      64           12,117   1,880.9
normalizer         5,268    5,477    707        34           4,736    764.1
egress             2,490    4,644    2,782      120          1,742    1,054.2
ring node          768      765      291        21           453      130.3
wrappers           1,886    1,886    4          8            1,874    85.2
top level          754      1,332    0          0            1,332    109.9
total              113,952  145,966  25,719     998          119,249  20,974.4
=================  =======  =======  =========  ===========  =======  ==========

The cell count lands within 34 of the estimate, but not unit by unit. The four lanes take 54,998
cells, 602 under 4 x 13,900. They are the same RTL and spread over 241 cells, as 1.1's two lanes
differ by 96. The other units grew by 4,782 cells over 1.1, 568 more than the 4,214 that the
estimate leaves them beside 4 x 13,900. The egress FIFOs add 2,154 (storage and a 16-entry read
select), the window 1,119 (six pixels selected from the bank words instead of four), the top level
578 (mostly inverters and AND-OR cells that feed the lane inputs), the buffer controller 576 and
the normalizer 209. The temporal unit (+173) and the variance unit (-42) do not depend on
``LANES``, and their RTL is unchanged, so those differences are synthesis's own.

Registers
---------

The registers come out 319 above the estimate. Every unit that grew, compared register by register
with 1.1's netlist:

=================  ======  =======  ======  =====================================================
unit               1.1     run 027  change  registers that grew
=================  ======  =======  ======  =====================================================
lanes              3,407   6,813    +3,406  two more lanes of 1,703
egress             1,480   2,782    +1,302  colour FIFO 16 entries of 65 bits (+520), history
                                            FIFO 16 entries of 97 bits (+776), pointers and free
                                            counts one bit wider (+6)
buffer controller  2,976   3,296    +320    side FIFO of 4 entries of ``LANES`` x 40 bits
window             439     741      +302    colour and normal-depth window of ``LANES`` + 2 pixels
                                            (+128, +94), side data of ``LANES`` x 40 bits (+80)
normalizer         662     707      +45     held reciprocal of 17 bits a lane (+34), lane
                                            numbers one bit wider (+11)
sequencer          105     107      +2      egress reservation counts one bit wider
total              20,342  25,719   +5,377
=================  ======  =======  ======  =====================================================

Release 1.1 with the two added lanes, the egress FIFOs and the window alone gives 25,352 registers,
the estimate to within rounding. The 367 registers beyond that are mostly the buffer controller's
side FIFO. It holds each group's side data (m1, m2 and length of the centre pixels, which the
history beat carries) in ``SIDE_DEPTH = EGRESS_DEPTH / LANES`` entries. That is 4 entries at either
lane count, so the FIFO doubles in width with the lanes. With the 8-entry egress FIFOs of 1.1 it
would have held two entries of four lanes' side data, 320 registers as at two lanes. The normalizer
holds one reciprocal per lane and numbers its lanes in two bits, and the sequencer's reservation
counts follow ``EGRESS_FREE_BITS``.

Outline and timing estimate
---------------------------

The outline rule gives a core of 387.72 x 193.86 um and a die of 396.36 x 198.18 um (78,550 um2,
plan about 78,400), from ``build/dnr_tile4/flow/floorplan.mk``::

    # 20974.4 um2 of cells and 19567.0 um2 of macros fill 53.94% of the core

The 354.4 um SRAM row then leaves 33.3 um at the core's east end for the ring node. The outline is
the first synthesis's and is not frozen.

Synthesis's own timing estimate (ideal clocks, wires by fan-out, before any repair) has a worst
slack of -224.0 ps at the variance unit's ``middle_column`` sums, against -183.1 ps at the temporal
unit's resample products at two lanes. The variance RTL is the same at both lane counts, so the
change is synthesis's, not the RTL's. This run does not check timing after placement, hold,
the clock tree, power or equivalence of the four-lane netlist. Those come with the derivative's
layout.
