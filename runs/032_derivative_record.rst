Four-lane record run
====================

Run 032 is the derivative's record run: ``signoff run signoff/dnr_tile4.toml -j 8 --record`` on the
layout of commit 977006f (layout sources as of 7e3f239), built by ``make final gds views
CONFIG=dnr_tile4 THREADS=8`` from that commit, then the own checks and the read-back of the views.
It differs from run 031 by the leakage recovery's setup margin of 30 ps (25 in 031) and by the
pending rows that 031 no longer needed. The clean rebuild of ``make signoff RECORD=1`` is left to
the release run, which rebuilds both configurations from a clean clone.

::

    PASS  size         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dnr_tile4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 56 minutes at eight jobs. Its ``dnr_tile4`` rows in ``runs/signoff.csv`` are the
derivative's record. Figures:

================================  =============  =============  =============
figure                            run 029        run 031        run 032
================================  =============  =============  =============
setup at SS, sign-off             +19.8 ps       +19.1 ps       +18.5 ps
hold at FF, sign-off              +8.7 ps        +9.4 ps        +9.2 ps
port skew at SS (limit 47.15 ps)  66.6 ps        30.6 ps        32.0 ps
clock slew at TT (limit 60 ps)    42.9 ps                       43.3 ps
static drop VDD / VSS (estimate)  0.85% / 0.95%                 0.84% / 0.97%
power, workload at TT (estimate)  71.4 mW        71.4 mW        71.4 mW
hold buffers / rebuffer cells     6,019 / 7,553  5,516 / 8,015  5,516 / 8,015
mutants caught, all / control     29/30, 19/20                  29/30, 19/20
coverage, lines / branches        99.4% / 99.2%                 99.4% / 99.2%
================================  =============  =============  =============

Setup is 1.3 ps under the first pass's, at the same end, the variance unit's ``sums_m2[34]``, a
path of SLVT and LVT logic. The wider margin of the leakage recovery did not raise it (run 031:
+19.1 ps with 25 ps). Hold is above the first pass's figure, and setup is below it by that much.

The own checks on this layout (``make own-checks CONFIG=dnr_tile4``) passed 14 of 14 with their bad
inputs: gated flops 99.58%, SLVT 6.56% of 164,190 placed cells, starting utilization +0.12%, 16
chains of 236 to 1,699 flops shifted through, no unknown control output after reset, no operand
change behind 101,901 invalid taps, and the power ratios idle 4.3% and quarter rate 26.7% at TT,
10.2% and 32.4% at SS, of 29.46 mW of standard-cell workload power at TT. The clock budget check
failed on one SRAM lead:

::

    SRAM leads, channel registers' early arrival less the macro's late one, derated (ps):
      macro                             SS      FF  registers
      u_mem_col_a_even.u_macro        45.5    13.2  266
      u_mem_col_a_odd.u_macro         37.7     7.5  266
      u_mem_col_b_even.u_macro        49.9    11.4  266
      u_mem_col_b_odd.u_macro          6.8    -8.0  266
      u_mem_mom_even.u_macro          44.5    15.0  138
      u_mem_mom_odd.u_macro           44.9    14.2  138
      u_mem_nd_even.u_macro           51.4    18.9  266
      u_mem_nd_odd.u_macro            51.5    18.8  266
    FAIL clock budget: clk at 277.9 to 464.8 ps over 25491 registers and SRAMs at SS, spread 186.9 ps,
    SRAM leads 6.8 to 51.5 ps at SS and -8.0 to 18.9 ps at FF; budget 220 to 540 ps, spread 260 ps,
    leads at FF 0 to 80 ps; outside: u_mem_col_b_odd.u_macro leads by -8.0 ps at FF

``make macro-clocks`` puts the hold slack at that macro's inputs at +39.3 ps at FF with no hold
buffer; the worst macro input of the block holds by +29.9 ps (colour A even, three hold buffers).
Run 031 gives the cause and the three attempts; the miss stays in ``signoff/pending``.
``make port-registers`` on sign-off's parasitics puts the 865 port registers of ``clk`` at -21.8
to +32.0 ps of the mean at SS and -9.0 to +14.9 ps at FF. In shift mode the SE pins hold by
+103.4 ps at SS and +76.3 ps at FF, and the SI pins by +25.7 ps and +9.6 ps.

The views (``make views views-check views-check-bad clock-insertion CONFIG=dnr_tile4``, two
minutes) read back as in run 031: LEF 396.36 x 198.18 um, every pin on its edge and layer, the
keep-out open, the Liberty within 1.06 ps of the routed block at SS and 0.56 ps at FF, the netlist
linked and annotated; the five bad inputs fail. Insertion delay of ``clk`` over the registers:
331.1 to 464.8 ps at SS (mean 361.0), 198.1 to 263.7 ps at FF (mean 212.5).

The two-lane block, ``make final THREADS=8`` at the same commit, wrote release 1.1's final DEF
``fe70c88ff3a0`` again.
