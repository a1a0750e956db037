Ingress mend: the port decides where a tile starts
==================================================

Run 037 covers the ingress mend that releases 1.2 and 2.1 carry in the ECO's patches (commit
c35d0e9), the bench test that shows it, and the Tile timing table measured again. The ECO layouts
and their sign-off are runs 038 and 039.

Cause
-----

In releases 1.0, 1.1 and 2.0, ``in_ready`` followed the beat that the ingress emitted from its
capture and skid registers, one cycle behind the port. At the edge that took a tile's last beat the
beat before it was still being emitted, so ``in_ready`` stayed high one cycle longer and the next
tile's start beat landed in the skid register. That beat started its tile only when it was emitted
with ``front_enable`` high, and the sequencer dropped ``front_enable`` on a pending change or one
cycle of ``in_valid`` low and could leave OFFER for a capture. Where a tile started was therefore
decided at the emit stage. With tiles back to back every start beat was taken a period early, a
tile waiting in the block took settings written after its first beat, and an idle block stalled
inside a tile after a bubble (one cycle) or when a change became pending as ingress opened (34
cycles). The released bench checked for stalls only from a tile's 100th beat.

Mend
----

``in_ready`` is now computed from the port handshake: it falls at the edge that takes the
1,936th beat and stays high from a start beat to it. The emit stage no longer waits for
``front_enable``, so every beat taken leaves the capture register in the next cycle, into the tile
or dropped, and the skid register never fills. It stays in the patched RTL because the released
scan chains run through it. The sequencer leaves OFFER for a capture only with ``front_enable``
low. A start beat can still be taken one edge after ``front_enable`` falls and reaches
``front_start`` one edge later, while ``quiet`` needs four edges, so the sequencer always sees the
tile first. Its busy level also follows ``in_ready`` in OFFER, so it no longer dips between a start
beat and FRONT.

Test
----

The bench patch checks, in every test, that ``in_ready`` stays high while a beat is offered from a
tile's start beat to its 1,936th and is low in the cycle after it. The new test ``ingress_start``
sends ten dropped beats and a bubble before a tile at an idle block, a second tile back to back,
writes new settings 10,000 cycles after the second tile's start beat and checks that tile against
the model with its own settings, then sweeps a ring write over the opening of ingress: 64 points,
the tile offered from 10 ns before to 30 ns after the write's last byte in steps of a sixteenth of
a ``ring_clk`` cycle, each point after a core reset. On the released RTL it fails in both
configurations (two lanes shown)::

    ingress stalled inside tile 0 (work0): in_ready low for 1 cycle at beat 2
    in_ready still high in the cycle after the last beat of tile 0 (work0), and the next beat was taken
    ingress stalled inside tile 1 (scene0): in_ready low for 40630 cycles at beat 1
    tile 1 (scene0) took settings written 10000 cycles after its start beat: 512 beats differ
    ingress stalled inside tile 31 (scene1): in_ready low for 34 cycles at beat 2
    BENCH FAIL: 12 failures

On the mended RTL all 13 bench tests pass at both lane counts, and sign-off's bench on the patched
copy passes 17 of 17 items for ``dnr_tile_eco`` and ``dnr_tile4_eco``. The sweep sees tiles that
start with the old settings up to an offset of 9.1 to 9.4 ns and tiles that wait for the capture
from 9.7 to 10.0 ns on, with no stall either side. Each new check was seen to fail on a broken
input: a sequencer that never captures between tiles, a sweep moved off the window, a check that
never runs, and a tile pushed with the wrong settings.

Tile timing
-----------

``make interface-timing CONFIG=dnr_tile_eco`` and ``CONFIG=dnr_tile4_eco`` (workload, seed 1):

============================================  ==============  ==============
figure                                        two lanes       four lanes
============================================  ==============  ==============
tile period                                   42,497 (42,496) 22,361 (22,360)
``in_ready`` low in a period                  40,561 (40,560) 20,425 (20,424)
``in_ready`` high again for the next tile     40,562 (40,562) 20,426 (20,426)
============================================  ==============  ==============

The values of releases 1.1 and 2.0 (run 031) are in brackets. The history and colour rows are
unchanged. A tile costs one cycle more, because its start beat now waits for ``in_ready`` to rise
instead of sitting in the block, and the limits are 44,000 and 24,000 cycles.

A short probe run of the patched bench (not kept) wrote a settings register six times at an idle
block: the change flag cleared three ``ring_clk`` edges after the edge that set it each time, and
the read that followed returned STATUS bit 1 as 0. The Interface specification states that figure.

Not checked: the mend was not simulated at gate level beyond sign-off's own checks, and the
released configurations ``dnr_tile`` and ``dnr_tile4`` keep the old behaviour.
