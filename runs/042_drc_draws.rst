Further DRC draws of the released ECO layouts
=============================================

Run 042 adds DRC draws of the two ECO layouts as released, 1.2 (``dnr_tile_eco``) and 2.1
(``dnr_tile4_eco``), to those of run 040, so that fewer of the spare islands and ECO cells stay
outside every drawn window. It changes no design or layout file.

Layouts
-------

On the main checkout at commit 8643fad, with an empty build folder, ``make start-layout`` and then
``make final gds`` for ``CONFIG=dnr_tile4_eco`` and then for ``CONFIG=dnr_tile_eco``, each with
eight flow threads, rebuilt both released layouts from the RTL and made the ECO on each (27 minutes
in all). The final DEFs are those of the record and release runs: ``b13809cbab63`` (2.1, runs 039
and 041) and ``9ae3e4a1e1bd`` (1.2, runs 038 and 041).

Run 040 drew the four-lane metal-only rehearsal, which differs from 2.1 by one net. Here the
four-lane draws are of 2.1 itself, and the two-lane default draw, whose windows run 038 did not
keep, was made again.

Draws
-----

Each draw ran as ``signoff run signoff/CONFIG.toml -j 5 --only drc [--seed N] --out ...`` with an
empty home folder, three side by side: sign-off's own draw (no seed) and seeds 1 to 11, for each
layout, 24 draws in all. Each checked 160 of the four-lane die's 800 windows (23 to 33 minutes) or
145 of the two-lane die's 722 (18 to 26 minutes). Every draw passed::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 160 of the die's 800 windows; --seed draws others

and each run ended ``SIGNOFF PARTIAL`` (only drc selected). The draws repeat exactly: ``make
drc-coverage`` over seeds 1 to 4 gives run 040's figures again at two lanes (335 windows, islands
56 of 89, ECO cells 253 of 257) and, with the default draw, at four lanes on 2.1 (382 windows,
islands 71 of 113, ECO cells 228 of 257).

Coverage
--------

``make drc-coverage CONFIG=... DRC_DRAWS=...`` (``scripts/eco/drc_coverage.py``, unchanged since
commit 480092b) over the draws, excerpts::

    die 396.36 by 198.18 um in 40 by 20 windows of 9.909 by 9.909 um
    union                         486 of 800  87 of 113 (77%)  6               229 of 257 (89%)  -
    PASS drc coverage: 11 draw(s), 486 of 800 windows, islands 87 of 113 (77%), ECO cells 229 of 257 (89%)

    die 373.14 by 186.57 um in 38 by 19 windows of 9.819 by 9.819 um
    union                        451 of 722  71 of 89 (80%)  8               257 of 257 (100%)  -
    PASS drc coverage: 12 draw(s), 451 of 722 windows, islands 71 of 89 (80%), ECO cells 257 of 257 (100%)

=========================  ====================  ============  ==============  =============
layout                     draws in the union    windows       islands drawn   ECO cells
=========================  ====================  ============  ==============  =============
2.1, four lanes (run 040)  default, seeds 1-4    382 of 800    71 of 113       228 of 257
2.1, four lanes            default, seeds 1-11   486 of 800    87 of 113       229 of 257
                           but 7
1.2, two lanes (run 040)   seeds 1-4             335 of 722    56 of 89        253 of 257
1.2, two lanes             default, seeds 1-11   451 of 722    71 of 89        257 of 257
=========================  ====================  ============  ==============  =============

At two lanes every ECO cell has now lain in a drawn window. What stays unchecked by DRC:

- Four lanes: 26 islands not wholly drawn (76, 82, 83, 91, 109 and 110 partly; 77, 84 to 87, 92,
  93, 96 to 103, 105 to 108 and 112 not at all), and 28 ECO cells, 26 of them in the ring node and
  the two ties of revision bits 1 and 2. All 28 lie in two windows, column 36 and rows 13 and 14
  of the grid (x 356.7 to 366.5 um, y 128.8 to 148.6 um), which none of the eleven placed draws
  holds.
- Two lanes: 18 islands (57, 66 to 69, 72, 77 and 82 partly; 65, 71, 74 to 76, 79, 81, 83, 85 and
  87 not at all).

The union grows slowly: eleven draws of a fifth of the windows hold 61% of the four-lane windows,
and the last two added 27 windows and no ECO cell. More seeds are not likely to reach the two
windows above soon.

Seed 7 at four lanes
--------------------

The draw of seed 7 at four lanes passed, but the coverage script cannot place one of its windows
and so fails on it, as it should on a window that it cannot place::

    FAIL drc coverage: can't run, .../dnr_tile4_eco_s7/drc/window158.gds lies between tiles: 31 of 224 shapes miss (38, 0), 46 miss (37, 0)

Window 158 holds 225 shapes: a via array between the M8 and M9 straps at x 376.0 to 380.3 um (182
vias), pieces of those straps, the shapes of one cell 0.108 um wide at x 371.25 um (31 shapes)
and one shape of 25 by 25 um in the die's south-east corner. Read by hand against the final DEF,
it is the tile (38, 0), in which no cell is placed; the cell at x 371.25 um is a row-end tap
(``PHY_EDGE_ROW_*_Right``), the stray that the script's rule allows for. Tile (37, 0) holds 447
placed cells, and the window holds none of them but that tap. The
script's rule asks that the next tile miss twice as many shapes as the chosen one, and here it
misses 1.5 times as many. The rule was not changed for this run. Seed 7 is left out of the
four-lane union above, so that union counts nothing from that draw; its 159 other windows were
checked by the deck and passed, but the script does not say which islands they hold.
