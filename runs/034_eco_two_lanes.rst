Functional ECO on the two-lane layout: record run
=================================================

Run 034 is the record run of ``dnr_tile_eco``, the functional ECO on release 1.1's layout that
becomes release 1.2: ``make signoff RECORD=1 CONFIG=dnr_tile_eco THREADS=8 SIGNOFF_JOBS=8`` on a
clean clone of commit b716411, with an empty HOME. The target rebuilt release 1.1's layout (final
DEF ``fe70c88ff3a0``, as released), applied ``eco/`` to a copy of the RTL and bench, synthesized the
copy, made the ECO on the released routed database, wrote the views and ran sign-off, the own checks
and the read-back of the views. The ECO's final DEF is ``910528bd3565``, the same as the ECO built
on main from the same scripts.

::

    PASS  lock         3 of 3 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 46 changes
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1410 of 63092 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  goals        10 of 10 items passed
    PASS  faults       4 of 4 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dnr_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The run took 55 minutes. Its ``dnr_tile_eco`` rows in ``runs/signoff.csv`` are the ECO's record.

The ECO
-------

The patch step compared the released routed netlist with the synthesis of the patched copy,
endpoint by endpoint (``flow/eco_cones.py``). Of 23,184 endpoints, 20,786 were proved equal by
decision diagram and 2,395 with larger cones agreed on 256 random patterns. Fifteen changed, all in
the ring node: the packet registers' data bit 1 (``packet_slot[0][17]`` and ``[1][17]``, BUILD's
lanes bit) and ``ring_tx_data[1]`` by function, and bits 12 to 15 of the packet data and
``ring_tx_data[7:4]`` because each revision bit must reach them from its own tie cell. The lanes
bits 0, 2 and 3 read 0 before and after, so nothing was copied for them. The step copied 162 cells
with their nets back to the register outputs, among them the four revision ties, and removed 46
gates that the change left dead. The sign-off configuration lists those 46 under the frozen
check's exceptions.

The spare step (``flow/eco_spares.tcl``) put 89 islands on an 18 x 8 grid of 20.25 x 22.78 um, 92
targeted (1% of 128,190 logic cells, in islands of 14), and four revision ties of the other value
beside the used ones: 1,250 spare cells. With every start cell locked the new cells moved 4.3 um at
most from their places, and the largest distance from a logic cell to an island is 25.07 um
(``rebuffer10316``). The incremental route took 405 nets and ended with 0 violations after four
passes. The routed repair then read setup +15.7 ps and hold +10.05 ps at its own extraction, over
every end, so it added no cell, and the final repair of slews found nothing. The start fill went
back in place except 1,238 fillers under new cells, and 860 new fillers closed the gaps.

Figures
-------

Sign-off's figures against those of release 1.1 (runs 025 and 026, the same layout without the
ECO):

=======================================  ==============  ==============
figure                                   1.1             ECO (1.2)
=======================================  ==============  ==============
setup at SS, both modes                  +22.2 ps        +22.2 ps
hold at FF                               +5.1 ps         +5.1 ps
hold at SS                               +25.0 ps        +25.0 ps
clock slew (limit 60 ps)                 37.9 ps         37.9 ps
port skew at SS                          not recorded    97.3 ps
static drop (estimate)                   0.81%           0.81%
power, workload at TT (estimate)         59.1 mW         59.07 mW
placed cells                             128,074         129,440
cells added, removed, resized, moved                     1,319, 46, 0, 0
nets rerouted                                            551
=======================================  ==============  ==============

Release 1.1's records give no port skew, and its figure was not measured again in this run. The
frozen check counts 1,319 added cells, the spares and the copied cones less the tie cells, which
it leaves out, and 551 nets whose wiring differs. Setup and hold are those of 1.1 to 0.1 ps, since no
end of the worst paths lies near the ring node or an island, so the 5 ps goals hold with room.

The spares add 135.3 nW of leakage at TT (0.10% of the standard cells' 130.40 uW) and 1,476 nW at SS
(0.14% of 1,041.8 uW), from the timer with their inputs tied low (``make spare-report``).

Own checks
----------

At commit b716411 the own checks passed 14 and failed 5 of 19: scan shift, its bad input and its
spare copy, and the power ratios and their bad input could not run, because the simulator refused
the four revision ties' supply pins. The ECO joins new cells to the supplies pin by pin, so the DEF
lists those pins among the signal nets too, and the checks' netlist writer took them over. The
read-back of the views stopped for the same reason in its netlist check, on the spare cells' open
outputs. Commits 98cf4ac and dc8ea45 skip supply nets among a DEF's signal nets and take an open
output, which the timer gives the net NULL, as a driver without load. On the same build ``make
own-checks`` then passed 19 of 19: the 14 checks with their bad inputs (gated flops 99.48%, SLVT
6.46% of 128,190 cells, 16 chains of 236 to 1,341 flops shifted through, idle 5.6% and quarter rate
28.0% at TT, 12.5% and 35.0% at SS of 17.01 mW of standard-cell workload power) and the five steps
on copies with added spares. ``make views-check views-check-bad`` read the views back (Liberty
within 1.09 ps of the routed block at SS and 0.63 ps at FF, as for 1.1), and ``make
eco-equivalence`` proved the final netlist equal to the patched RTL (EQUIVALENT).

The revision-tie check passed on the patched synthesis and on the final netlist: each of the four
bits has its own TIELO into a real gate of the read path (AO221 or AO332), and the check failed on
its four bad copies (a bit folded onto the common tie, a tie shared with another constant, a bit's
load moved to another bit, a wrong expected value).

Not checked
-----------

- DRC ran on 145 of the 722 windows of the die. The further draws that the ECO review asks for
  (E4) are listed in run 036.
- The rtl check rests on random cycles for 1,410 of 63,092 compare points, as for release 1.1.
