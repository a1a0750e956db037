Metal-only rehearsal and the ECO's DRC draws
============================================

Run 036 rehearses a metal-only change on the four-lane ECO layout (``dnr_tile4_eco``, final DEF
``341823960e7b``) and collects the further DRC draws that the ECO review asks for (E4). It is a
rehearsal, not a release.

The change
----------

``make eco CONFIG=dnr_tile4_metal`` (``flow/eco_metal.tcl``) sets the metal revision to 1. It lifts
the dont_touch mark of revision bit 0's tie, of the TIEHI beside it and of their net, disconnects
the net ``eco_u_ring_node._0384_`` from ``u_ring_node.u_revision.g_bit[0].g_tie.u_tie`` (TIELO),
joins it to ``spare_revision_0`` (TIEHI), destroys the net's wires and routes it again in an
incremental global and detailed route:

::

    revision bit 0: net eco_u_ring_node._0384_ moves from u_ring_node.u_revision.g_bit\[0\].g_tie.u_tie to spare_revision_0
    [INFO DRT-0199]   Number of violations = 0.

No cell was added, removed or moved, and the fill is untouched. The old TIELO keeps its place with
an open output, ready to take the bit back in a later revision.

Checks
------

``signoff run signoff/dnr_tile4_metal.toml -j 4 --only frozen,equiv,rtl,lvs,drc,slack,goals`` on the
layout built on main from commit 26bbcf5's scripts, with the configuration of commit bfa4be7 (equiv
against the reference netlist, see run 035):

::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        1 of 6 items passed
            fail cells_added: 1 (at most 0)
            fail cells_removed: 1 (at most 0)
    SIGNOFF FAIL dnr_tile4_metal (not signed off): 6 passed; failed: goals

The six checks that the rehearsal asks for pass: base layers, ports, pins, pin order and outline are
unchanged against the ECO layout (``base_layers``: 0 changes), the final netlist is equal to the
reference at revision 1 and, in rtl, to the patched RTL with ``DNR_METAL_REVISION=1``, LVS traces
every pin, DRC is clean on its draw and slack is +18.5 ps at SS and +9.2 ps at FF, as on the ECO
layout. The goals failed for two reasons of the configuration, not of the layout: the locked goals
need the bench's figures, which this selection does not run, and the configuration's own goals
asked for no cell added or removed, while the frozen check counts the tie that now drives the bit
as one cell added and the TIELO it replaces as one removed. Commit 1e3299c sets the goals to
what the rehearsal must show (no cell moved or resized, one net rerouted); the selection of the six
checks alone would give SIGNOFF PARTIAL, and has not been run again.

Frozen figures: 0 cells moved, 0 resized, 1 net rerouted (``eco_u_ring_node._0384_``), on the
layers of that net's new route.

DRC draws
---------

Sign-off's drc checks a sample of the die's windows of about 10 um, a fifth of them. Each draw's
windows are read from its ``drc/window*.gds`` files, each matched to the one tile of the die's grid
(38 x 19 or 40 x 20 tiles) that nearly all its shapes touch, by
``make drc-coverage`` (``scripts/eco/drc_coverage.py``), which also places the islands, the ECO's
cells and the rehearsal's net against them, and fails when fewer than half of the islands or ECO
cells, or not all of a listed net, have been drawn. ``make drc-coverage-bad`` sees it fail on a
draw with a window missing, on a net outside every draw and on a failed draw.

=================  ======================  ===========  =============  ==============  =========
layout             draws                   windows      islands drawn  ECO cells       net
=================  ======================  ===========  =============  ==============  =========
rehearsal          default (this run)      160 of 800   23 of 113      132 of 157      1 of 1
two-lane ECO       default                 145 of 722   15 of 89       156 of 162      none
=================  ======================  ===========  =============  ==============  =========

Every draw passed with 0 violations. The rehearsal's changed net lies wholly in drawn windows. The
draws took 84% and 96% of the ECO's cells but only a fifth of the islands. The further draws with other seeds (``--seed``), about 27 minutes each,
were started, but two of them were stopped when the machine ran short of memory beside a whole
sign-off run, so the islands' coverage stays at one draw for each layout: 74 islands of the two-lane
ECO (26 of them partly drawn) and 90 of the rehearsal are not wholly drawn (the lists are in the
script's output), and 6 and 25 of the ECO's cells. Coverage counts a window's tile only, not the
border of about 0.6 um that each window file holds. The default draw is the same on every run (run
034's equals the drc-only run's). The four-lane ECO's own draw is that of run 035. E4 stays open.
