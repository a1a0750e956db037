Read-back of the hand-off views
===============================

The views of ``make views`` had been written but never read back. ``make views-check`` now reads
them as the partition will: the LEF against the kit's technology LEF, the final DEF and the pin
sides of the specification, each Liberty view against the routed block at its own corner, and the
netlist with each SPEF. ``make views-check-bad`` feeds it a LEF with ``in_valid`` moved 2 um off
the west edge and the fast Liberty timed at the slow corner, and passes only if both fail. The run
took the views of the run 009 layout (commit 7f025be, rebuilt unchanged at 29f17f0) with four
threads, in 15 s for the check and 4 s for the bad inputs. A forced rebuild of the same checkout
from synthesis to the views (``make -B views-check``) gave a DEF, LEF, netlist and Liberty views
identical byte for byte to the first build, and the same verdicts.

Every check passed::

    PASS  size: LEF 368.82 x 186.57 um, DEF die 368.820 x 186.570 um
    PASS  pin groups: 901 signal pins, each in a group of the specification
    PASS  pin edges: every pin on its edge
    PASS  pin layers: on M4 M5 M6
    PASS  obstructions: M1 M2 M3 M4 M5 M6 M7 covered over the whole outline
    PASS  supply pins: VDD 23 shapes on M9, VSS 23 shapes on M9
    PASS view timing slow: 48 figures of 12 ports, largest difference 1.04 ps (tolerance 3 ps)
    PASS netlist and SPEF slow
    PASS view timing fast: 48 figures of 12 ports, largest difference 0.58 ps (tolerance 3 ps)
    PASS netlist and SPEF fast

and both bad inputs failed as they should::

    FAIL  pin edges: 1 off: in_valid on no edge at (2.000 38.144) to (2.069 38.176), wanted west
    FAIL view timing slow: 48 figures of 12 ports, largest difference 310.08 ps (tolerance 3 ps), 48 over or unconstrained
    views-check-bad: 2 passed, 0 failed

How the Liberty views read
--------------------------

The ports compared are ``in_valid``, ``in_data[0]``, ``in_data[335]``, ``in_data[664]``,
``col_ready`` and ``hist_ready`` (setup and hold) and ``in_ready``, ``col_valid``, ``col_data[0]``,
``col_data[63]``, ``hist_valid`` and ``hist_data[95]`` (clock to output, late and early), each for a
rising and a falling edge. Both sides are timed from the view constraints (the functional SDC
without ``set_driving_cell``) with zero input slew, no external load, no uncertainty and each
port's delay set to 0 on ``clk``. The routed block is read with its SPEF, the view as one cell in a
generated top module.

A first reading of the slow view's tables against the routed block's paths matched setup and hold
exactly, but gave clock-to-output 30 ps short (late) and 30 ps long (early) at ``col_data[0]``. The
view holds the derated constraints of the block but nominal delay arcs, so only a timer that
applies its own 5% cell derate to the view gives the routed figures (611.87 ps times 1.05 gives
642.5 ps, against the routed 642.0 ps). The check therefore times the view with the same
constraints, derates included, as the partition will.

==================  ============================  ============================
figure              SS (slow view)                FF (fast view)
==================  ============================  ============================
input setup         -131.1 to +6.9 ps             -91.8 to -12.2 ps
input hold          185.5 to 251.0 ps             130.6 to 166.7 ps
clock to output     486.4 (early) to 721.3 ps     280.3 (early) to 415.5 ps
largest difference  1.04 ps (``in_ready`` late)   0.58 ps (``in_ready`` late)
==================  ============================  ============================

For ``in_data[0]`` at SS, report_checks on the routed block with the SDC's 28 ps of uncertainty
gives a setup slack of 1009.149 ps with 0 ps of input delay, that is a setup time of -94.15 ps at
the pin, which is the view's first table entry.

Netlist, SPEF and clocks
------------------------

The netlist links with the kit's Liberty and LEF files: 313,478 instances, of them 137,528 cells, 8
SRAMs and 175,942 fill and decap cells of 21 masters that have no Liberty view. Each SPEF leaves 88
drivers unannotated, and none of them has a load (16 tie cells that drive nothing and 72 unused
SRAM read-data bits). The slow and fast SPEF come from the same rules and differ only in rounding.

``make clock-insertion`` times each corner in a session of its own, nominal and from a zero source
latency. The mean arrival of ``clk`` at its 20,106 registers is 362.3 ps at SS, 269.4 ps at TT and
217.2 ps at FF. The SRAMs are clocked 64 ps ahead of the registers at SS. ``ring_clk`` reaches its 236 registers
at 127.6, 93.1 and 73.9 ps. The integration notes carry the full table.

The equivalence step of CI, run on the same checkout, proved the netlist after global placement
equal to the RTL at all 2,114 compare points in 40 s, with ``scan_en`` held at 0. The integration
notes list what that proof assumes.

What was not checked
--------------------

The GDS view is a copy of the final GDS and was not read back here; sign-off's DRC and LVS judge
that file. The LEF's pin shapes were held to their edges and sides, not compared one by one with the
DEF's. Ring and scan ports were not compared with the views, whose port figures come from the same
model. Only functional mode has Liberty views, and TT has none. The LEF obstructs the whole
outline on every layer, the monitor's south-east keep-out included, where the layout has no cell and
no wire on M1 to M7. The check does not judge that, and it is left open for the partition's placement
of the monitor. Figures through the SRAMs rest on their typical-only abstract models and are
estimates.
