Record run of 02a1e98: the frozen check and the scan ports
==========================================================

Run 021 was ``make signoff RECORD=1`` (eight flow threads, ten sign-off jobs) on a clean clone of
commit 02a1e98, the layout of run 020b. Sign-off's frozen check against the 1.0 layout, rebuilt by
``make release-1.0`` from commit 5d9fdda (final DEF ``f7e9c409361d``, as 1.0's), failed::

    FAIL  frozen       2 of 4 items passed, 351 s
            fail pins: 32 changes: scan_en (was M5 188.928 0.0 188.952 0.084, is M5 189.024 0.0 189.048 0.084), ...
            fail pin_order: 28 changes: ring_clk (was bottom edge after scan_in[15], is bottom edge after ring_rst_n), ...

Ports and outline were unchanged. The pin placer puts the south pins (clocks, resets, scan) where
their nets are shortest, within the south region of ``flow/pins.tcl``, and the scan ports' nets
had moved with the new chain order. The run was stopped once the cause was clear; by then 17
checks had passed (lock, size, structure, placement, design, grid, bench, crossings, equiv,
macros, coverage, electrical, parasitics, slack, corners, lvs and power), and drc, ir, gatesim,
clocks, mutants and rtl had not reported.

Every signal pin of release 1.0 is now kept (``flow/pins.tcl``): ``flow/pin_positions.py`` writes
each pin's shape from the 1.0 layout into ``flow/pins_release_1.0.tcl`` (``make
pins-release-1.0``), and the pin placer leaves those pins in place. A first trial with
``place_pin`` failed the frozen check on 355 pins of the east edge: their shapes on M6 are 69 nm
wide, which ``place_pin`` centres on the database grid and widens to 70 nm. The generated file now
makes each shape as 1.0 had it, and a read-back of its pins after the pin placer equalled 1.0's
901 signal pins.

The record run of that commit (dfbde34, run 021b, stopped after its flow) then placed 131,772
cells, above the 130,000 of release 1.1, with 9,111 ``rebuffer*`` cells. With the ports back at
1.0's places, chains ended far from their scan outputs: after the tree the worst path ran 215 ps
short, from a chain's last flop into ``scan_out[1]``, and the setup repair after the tree, which
changes a few cells at a time, gave up on all 577 failing ends and left them to the repair after
global route. Two changes answer it in commit 38d6b2e (``flow/scan_order.tcl``,
``flow/post_cts.tcl``):

- the ports are placed before the first stitch, and each run of flops goes to the chain whose
  scan input lies nearest its first flop and whose scan output nearest its last, in the shorter
  direction;
- after the chains are stitched again along the tree, the design repair buffers their nets
  against the slew limits (97 buffers in 84 nets), since a flop drives a long net too weakly.

A trial at eight threads from the placement of the first change placed 129,965 cells, with setup
+16.9 ps at SS in the flow's report. The worst path after the tree still ran 329 ps short into
``scan_out[2]``, whose chain ends 96 um from it, and the repair after global route mended it.
Run 022 is the record run of that commit.
