Functional ECO on the four-lane layout: record run
==================================================

Run 035 is the record run of ``dnr_tile4_eco``, the functional ECO on release 2.0's layout that
becomes release 2.1: ``make signoff RECORD=1 CONFIG=dnr_tile4_eco THREADS=8 SIGNOFF_JOBS=8`` on a
clean clone of commit 98cf4ac, with an empty HOME. The target rebuilt release 2.0's layout (final
DEF ``ad1fe4805a2a``, as released), made the ECO (final DEF ``341823960e7b``, the same as on main),
its reference netlist and views. Its sign-off was stopped 6 minutes in by the kernel's
out-of-memory killer (the sign-off process held 11.9 GB), while DRC draws of run 036 and the checks
that followed run 034 ran beside it. The make target went on with the own checks and the read-back.
The sign-off was then run again alone on the same build, ``signoff run signoff/dnr_tile4_eco.toml -j
8 --record``:

::

    PASS  lock         3 of 3 items passed
    PASS  frozen       6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       4 of 4 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dnr_tile4_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The sign-off took 59 minutes. Its ``dnr_tile4_eco`` rows in ``runs/signoff.csv`` are the ECO's
record.

Equivalence
-----------

The fresh synthesis of the patched copy re-optimizes every unit, since synthesis optimizes across
the kept module borders. At two lanes sign-off's equiv still proved the ECO layout equal to it. At
four lanes it left 53 registers undecided, the variance unit's ``mean_m1`` (19) and ``mean_m2`` (34):
their sums and products are built in another form than in release 2.0's synthesis, whose cones the
layout keeps, and the solver gave no answer in 10 minutes, nor with four times the time. An
undecided point fails. The configuration therefore gives equiv a reference netlist made as the
layout is made: release 2.0's synthesis with the patch's 155 cones copied in and its 43 dead gates
swept (``make eco-reference``, ``flow/eco_reference.tcl``), against which equiv passes in 75
seconds. The link to the patched RTL is kept twice: sign-off's rtl check compares the final netlist
with the patched RTL (by proof, with random cycles where the proof is incomplete), and ``make
eco-equivalence`` proves it equal in full with the equivalence checker and the patched synthesis's
hints:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free ..., assuming inputs held at constants: scan_en=0

The ECO
-------

Of 28,766 endpoints, 25,724 were proved equal by decision diagram and 3,039 agreed on 256 random
patterns. The 15 changed endpoints are those of two lanes with the lanes bit at 2: packet data bit
2 (``packet_slot[0][18]``, ``[1][18]``) and ``ring_tx_data[2]``, and the twelve that the four
revision ties reach. The patch copied 155 cells and removed 43 dead gates. The spare step targeted
117 islands (1% of 164,302 logic cells) and placed 113 on an 18 x 9 grid of 21.54 um, 1,586 spare
cells with the revision ties. In the dense lane rows the legalizer spread twelve islands by up to
19.5 um from their spots, and the largest distance from a logic cell to an island is 24.40 um
(``load_slew13979``). The route took 417 nets, 0 violations. The routed repair read setup +10.8 ps
and hold +10.06 ps at its own extraction, added no hold buffer, and the slew repair added two
buffers. 1,513 start fillers under new cells were dropped and 1,258 new fillers close the gaps.

Figures
-------

Sign-off's figures against those of release 2.0 (runs 032 and 033, the same layout without the
ECO):

=======================================  ==============  ==============
figure                                   2.0             ECO (2.1)
=======================================  ==============  ==============
setup at SS, both modes                  +18.5 ps        +18.5 ps
hold at FF                               +9.2 ps         +9.2 ps
clock slew (limit 60 ps)                 43.3 ps         43.4 ps
static drop, worst rail (estimate)       0.97%           0.97%
power, workload at TT (estimate)         71.4 mW         71.4 mW
mutants caught, all / control            29/30, 19/20    29/30, 19/20
cells added, removed, resized, moved                     1,626, 43, 0, 0
nets rerouted                                            706
=======================================  ==============  ==============

Setup and hold are those of 2.0 to 0.1 ps, and the clocks check, which holds the port registers
within 47.15 ps of the mean arrival at SS, passes; sign-off's port skew figure is 104.3 ps on this
layout (97.3 ps on the two-lane ECO), a figure that 2.0's records do not give in this form.

The spares add 171.8 nW of leakage at TT (0.09% of the standard cells' 190.19 uW) and 1,874 nW at
SS (0.13% of 1,482.3 uW), from the timer with their inputs tied low (``make spare-report``).

Own checks
----------

``make own-checks`` (run by the make target, with commit 98cf4ac's scripts) passed 20 of 21: gated
flops 99.58%, SLVT 6.56% of 164,304 cells, 16 chains of 236 to 1,699 flops shifted through, idle
4.3% and quarter rate 26.7% at TT, 10.2% and 32.4% at SS of 29.47 mW of standard-cell workload
power, the five spare steps and every bad input. The clock budget failed on release 2.0's listed
lead, the colour B odd SRAM at -8.0 ps at FF (seven others +7.5 to +18.9 ps), which stands in
``signoff/pending`` as ``dnr_tile4_eco_clock_budget``. The views' read-back stopped on the netlist
check's open outputs (fixed in dc8ea45) and, run again on the same build after the sign-off, read
the views back within 1.06 ps at SS and 0.55 ps at FF. The revision ties passed on the patched
synthesis and the final netlist and failed on their four bad copies, and ``make eco-equivalence``
gave EQUIVALENT.

Not checked
-----------

- DRC ran on 160 of the die's 800 windows, the default draw; no further draw was made on this
  layout (run 036).
- The rtl check rests on random cycles where its proof is incomplete; ``make eco-equivalence``
  proves the same pair in full.
