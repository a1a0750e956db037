Metal-only rehearsal on the mended four-lane ECO, and the ECO's DRC draws
=========================================================================

Run 040 makes the metal-only rehearsal of run 036 again, on the four-lane ECO layout of run 039
(final DEF ``b13809cbab63``), and adds the further DRC draws that the ECO review asks for (E4) on
that rehearsal and on the two-lane ECO layout of run 038 (final DEF ``9ae3e4a1e1bd``). It is a
rehearsal, not a release. Everything ran on the clean clone of commit b89023f that made run 039,
with an empty HOME, except the two-lane ECO layout, which a clean clone of commit ab53964 rebuilt
(``make start-layout`` and ``make final gds`` for ``dnr_tile_eco`` at eight threads) to the same
final DEF.

The change
----------

``make eco final gds eco-reference CONFIG=dnr_tile4_metal THREADS=8`` (``flow/eco_metal.tcl``)
moves revision bit 0 from its TIELO to the TIEHI beside it, so that the metal revision is 1 and
BUILD reads 0x1004::

    revision bit 0: net eco_u_ring_node._0346_ moves from u_ring_node.u_revision.g_bit\[0\].g_tie.u_tie to spare_revision_0
    [INFO DRT-0199]   Number of violations = 0.

The net has another name than in run 036 (``_0384_``), because the mended patch numbers the ring
node's nets anew; the script finds the bit by its tie, not by the net's name.

Checks
------

Two selections of sign-off's checks on that layout. The first, ``signoff run
signoff/dnr_tile4_metal.toml -j 8 --only frozen,equiv,rtl,lvs,drc,slack,goals``::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    SIGNOFF FAIL dnr_tile4_metal (not signed off): 6 passed; failed: goals

Its goals failed because three of them read figures of the bench and of the placement check, which
that selection leaves out (``this run measured no figure bench_lanes``). The second, ``--only
frozen,bench,size,placement,goals -j 3``, runs those too::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  frozen       5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PARTIAL dnr_tile4_metal (not signed off): 5 passed

So every check that the rehearsal asks for passes on the mended layout: base layers, ports, pins,
pin order and outline are unchanged against the ECO layout; the final netlist is equal to the
reference at revision 1 and, in rtl, to the patched RTL at revision 1; LVS traces every pin; DRC is
clean on its draw; setup is +19.0 ps at SS and hold +9.1 ps at FF, as on the ECO layout (run 039);
and the goals hold (no cell moved or resized, one net rerouted, the lane count and tile period of
the bench, the die area). The frozen check counts the TIEHI that now drives the bit as one cell
added and the TIELO that no longer does as one removed. The rehearsal is not a whole sign-off run,
so it ends PARTIAL, not PASS.

DRC draws
---------

Sign-off's drc checks a sample of the die's windows, a fifth of them. The ECO review (E4) asks for
further draws of the drc check alone, with other seeds, until the rehearsal's net and most islands
and ECO cells have lain in a drawn window. Each draw ran as ``signoff run CONFIG -j 5 --only drc
--seed N --out ...`` (seed 4 of each with -j 4), two or three side by side, about 24 to 30 minutes
each; every draw passed with 0 violations. ``make drc-coverage`` with ``DRC_DRAWS`` set to the
draws' folders (``scripts/eco/drc_coverage.py``, in its form of commit 480092b) placed the
windows on the die's grid:

=====================  ==========================  ============  =============  ============  ======
layout                 draws                       windows       islands drawn  ECO cells     net
=====================  ==========================  ============  =============  ============  ======
four-lane rehearsal    default (above), seeds 1-4  382 of 800    71 of 113      228 of 257    1 of 1
two-lane ECO           seeds 1-4                   335 of 722    56 of 89       253 of 257    none
=====================  ==========================  ============  =============  ============  ======

Both pass the coverage's bar (at least half of the islands and of the ECO cells, and every listed
net wholly drawn)::

    PASS drc coverage: 5 draw(s), 382 of 800 windows, islands 71 of 113 (63%), ECO cells 228 of 257 (89%), nets 1 of 1 (100%)
    PASS drc coverage: 4 draw(s), 335 of 722 windows, islands 56 of 89 (63%), ECO cells 253 of 257 (98%)

The two-lane ECO's default draw is that of run 038, which passed (145 windows); its windows were
not kept on this machine, so the union leaves it out. What stays unchecked by DRC: at four lanes 42
islands not wholly drawn (11 of them partly) and 29 of the ECO's cells, most in the ring node's
corner; at two lanes 33 islands (11 partly) and 4 cells of the ingress. The script lists them by
number and name.

Two windows of these draws could not be placed by the coverage's first rule, which took a window's
candidate tiles from every layer's box and wanted at most 1% of its shapes off the tile: in the
last windows of a draw a row-end tap cell far off comes with the window (about 30 shapes, up to 11%
of a small window's), and one window's cells lay in a strip along the edge between two tiles. The
rule is now the tile that clearly fewest shapes miss (at most a quarter, and at most half of what
any other tile misses; the closest case over the nine draws was 2.3 times); it places the default
draw's windows as before, and the script still fails on its three bad inputs.
