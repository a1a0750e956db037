=================
Integration notes
=================

``dnr_tile`` is placed 24 times in a render partition at four lanes (36 at two). Each copy is a hard
block with its own GDS, LEF, Liberty, netlist and SPEF, built by ``make views`` from this checkout.

Connections
===========

* ``clk`` is the partition's 1.06 GHz render clock. The block's port budgets count from the mean
  arrival of ``clk`` at its registers, so the partition balances ``clk`` to that point, not to the pin.
* ``ring_clk`` is the 100 MHz ring clock, asynchronous to ``clk``. The ring is daisy-chained:
  ``ring_tx_*`` of one tile drives ``ring_rx_*`` of the next, and the host addresses the n-th tile
  downstream with hop count n - 1 (``doc/interface.rst``).
* ``rst_n`` and ``ring_rst_n`` may be driven asynchronously; each is synchronized inside the block.
  Hold each low for the minimum length that ``doc/interface.rst`` gives.
* The pixel ingress comes from the adjacent fetch unit with 425 ps of input delay. Both egress
  streams allow 375 ps of output delay.
* ``scan_en`` is 0 in functional mode. Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``;
  chain 15 holds the ring-clock flops. In scan shift both clock pins take one 100 MHz shift clock,
  in phase. ASAP7's scan flop has only an inverting output, so a chain may invert its pattern;
  ``scripts/own/scan_shift.py`` prints each chain's length and polarity.

Physical
========

* The outline is a 2:1 rectangle; ingress pins are on the west edge, egress pins on the east edge
  above the south-east keep-out, ring pins on the north edge at its east end, clocks, resets and
  scan on the south edge.
* The 25 x 25 um south-east corner is free of cells and of M1 to M5, for the process and voltage
  monitor that every render partition places there.
* Signals use M1 to M7. M8 and M9 carry VDD and VSS straps that the partition's grid joins.
* The macros are the kit's abstract fakeram models: their timing is a typical-only view (derated by
  10%) and their power for IR analysis is taken as 4 mW per 256x256 and 2.5 mW per 256x128, so the
  block's drop figures are estimates.

Power
=====

The block's power on the routed netlist, for the idle, quarter-rate and sustained workload runs at
TT and SS, with the standard-cell ratios, the power of each unit and the static drop on each rail,
is given in `Power summary <power.rst>`_. Figures that include the SRAMs rest on their abstract
models and are estimates there. The partition's grid feeds the block over its M9 straps, so the
block's drop adds to the partition's own and takes a share of its budget.
