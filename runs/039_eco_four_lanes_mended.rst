Functional ECO with the ingress mend, four lanes: record run
===========================================================

Run 039 is the record run of ``dnr_tile4_eco`` after the ingress mend (run 037): ``make signoff
RECORD=1 CONFIG=dnr_tile4_eco THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit b89023f, with an
empty HOME and an empty build folder (an earlier start on the same commit was cut off when the
machine was replaced). The target rebuilt release 2.0's layout (final DEF ``ad1fe4805a2a``, as
released), made the ECO (final DEF ``b13809cbab63``), its reference netlist and views, and ran
sign-off, the own checks, the read-back of the views, the revision ties and the ECO's equivalence
proof. A landing run of CI ran beside it until sign-off's first quarter hour; sign-off took about
78 minutes, from the ECO's final DEF to its report.

::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 97 changes
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       4 of 4 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dnr_tile4_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Its ``dnr_tile4_eco`` rows in ``runs/signoff.csv`` replace those of run 035.

A first attempt on commit 6633788 (run 039a, on the same clone) failed one check::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: in_data[665], in_valid
    SIGNOFF FAIL dnr_tile4_eco (not signed off): 29 passed; failed: electrical

The copied ``in_ready`` cone read ``in_valid`` and ``in_data[665]``, and the patch takes a port
leaf as the port's own net, so the new gates hung on the pins beside the released port buffers. At
two lanes the routed repair had put slew buffers on both nets, so the check passed there by chance.
Since commit b89023f the ECO's repair step puts a buffer of the port's own buffer cell in front of
any ECO gate that reads an input port, and routes again. At two lanes it finds nothing to do, and
the ECO's final DEF stays ``9ae3e4a1e1bd`` (run 038). At four lanes it buffered both ports, and the
route ended with 0 violations. Run 039a's other 29 checks passed, with setup +18.96 ps and hold
+9.14 ps at FF.

The ECO
-------

The endpoint compare found the same 67 changed endpoints as at two lanes: 15 in the ring node, 50
in the ingress and 2 in the sequencer. The patch copied 243 cells and removed 97 gates left dead,
which the sign-off configuration lists as frozen exceptions. The spare step placed the same 113
islands (1,586 cells, farthest logic cell 24.40 um). The incremental route ended with 0 violations.
After it, new nets were over their slew or capacitance limits, which read as -649 ps of setup at
the routed repair's first extraction; the repair resized three cells and added ten buffers, and
setup read +11.3 ps, hold +10.06 ps. The final slew repair resized one cell and added two buffers,
and the port step two more.

Figures
-------

=======================================  ==============  ==============  ==============
figure                                   run 039         run 035         release 2.0
=======================================  ==============  ==============  ==============
setup at SS                              +19.0 ps        +18.5 ps        +18.5 ps
hold at FF                               +9.1 ps         +9.2 ps         +9.2 ps
clock slew                               43.4 ps         43.4 ps         43.3 ps
static drop                              0.97%           0.97%           0.97%
cells added / removed (frozen check)     1,726 / 97      1,626 / 43      none
nets rerouted (frozen check)             980             706             none
tile period (bench)                      22,361          22,360          22,360
idle ratio at TT / SS (own check)        4.2% / 10.0%    4.3% / 10.2%    4.3% / 10.2%
quarter ratio at TT / SS (own check)     26.1% / 31.7%   26.7% / 32.4%   26.7% / 32.4%
workload power at TT (own check)         30.19 mW        29.47 mW        29.46 mW
colour B odd SRAM lead at FF             -8.2 ps         -8.0 ps         -8.0 ps
views read back, SS / FF                 1.06 / 0.64 ps  1.06 / 0.55 ps  1.06 / 0.56 ps
=======================================  ==============  ==============  ==============

The setup and hold figures are sign-off's; the ratios are the own power check's, on the bench's
windows, which now start a tile period later than in run 035 (the workload window from 21,682 ns,
was 2,421 ns), so the workload power and the ratios are not measured over the same cycles.

Own checks, views, ties and equivalence
---------------------------------------

The own checks gave 20 passed and 1 failed, as in run 035: the clock budget fails on the colour B
odd SRAM lead of release 2.0, now -8.2 ps at FF (budget 0 to 80 ps), which stands in
``signoff/pending`` as ``dnr_tile4_eco_clock_budget``::

    FAIL clock budget: clk at 278.0 to 464.8 ps over 25491 registers and SRAMs at SS, spread 186.8 ps,
      SRAM leads 6.5 to 52.0 ps at SS and -8.2 to 18.9 ps at FF; budget 220 to 540 ps, spread 260 ps,
      leads at FF 0 to 80 ps; outside: u_mem_col_b_odd.u_macro leads by -8.2 ps at FF
    PASS power ratios: idle 4.2% (limit 15%), quarter 26.1% (limit 40%) of 30.19 mW standard-cell
      workload power at TT; idle 10.0% (limit 15%), quarter 31.7% (limit 40%) of 25.88 mW
      standard-cell workload power at SS; whole bench windows, extracted parasitics

Every bad-input twin of the own checks failed as it should. The views read back within 1.06 ps
(SS) and 0.64 ps (FF), against a tolerance of 3 ps, and the LEF view passed; the five bad copies
failed. The revision ties passed on the patched synthesis and the final netlist (revision 0 from 4
own ties) and failed on all four bad copies. ``make eco-equivalence`` proved the final netlist
EQUIVALENT to the patched RTL (scan_en held at 0). The target exits 1, because of the clock budget
alone.

Because of that failing own check, run 039 does not close the four-lane ECO for release: release
2.1 keeps release 2.0's listed clock budget lead, and the release run (RELEASE=1) is still to come.
