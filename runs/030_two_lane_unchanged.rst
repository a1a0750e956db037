Two-lane layout after the derivative's changes
==============================================

Run 030 rebuilt the two-lane block with ``make final THREADS=8`` on commit 7180129, which holds
every flow and RTL change of the derivative (the lane define, the configuration-aware make and
hooks, the scaled-pin branch of ``flow/pins.tcl``, the restitch fix and the scan enable delay
setting). The two-lane build reads none of the derivative's settings, and its files came out as
those of release 1.1's release run (run 026, commit 48025e0):

=====================================  ======================  ======================
file                                   run 026 (48025e0)       run 030 (7180129)
=====================================  ======================  ======================
``build/flow/synth/dnr_tile.v``        ``b34a2dd17c11``        ``b34a2dd17c11``
``build/flow/final/dnr_tile.def``      ``fe70c88ff3a0``        ``fe70c88ff3a0``
=====================================  ======================  ======================

The hashes are the first twelve digits of sha256. An earlier rebuild at commit 4d2dcac, before the
restitch fix and the scan enable setting, gave the same DEF. The two-lane block therefore needs
no new sign-off run or release, and release 1.1 stays commit 48025e0.
