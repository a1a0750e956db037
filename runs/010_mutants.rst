Mutant survivors of the whole sign-off
======================================

The whole sign-off of run 009 caught 28 of 30 mutants over all modules and 19 of 20 in control
logic, above the bars of 26 and 14, and left three survivors. We traced each one from the changed
bit to the ports. None of them can change an output under any input, so the bench and the RTL stay
as they are and this record holds the arguments instead of new tests.

======  =====================  ====  =========================================  =============================
number  module                 line  change                                     answer
======  =====================  ====  =========================================  =============================
8       dnr_lane_fp16_fix      42    ``mantissa[6]`` stuck at 1 in              equivalent: no +Inf variance
        (lane 0, variance            ``mantissa != 10'd0`` of                   code reaches the prefilter
        middle)                      ``not_a_number``
9       dnr_front_reciprocal   107   bit 10 of the ``first_norm`` load stuck    equivalent: differs only for
        (temporal unit)              at 1                                       S = 0, with the same result
105     dnr_lane (lane 1)      228   ``row_summed_index == 2'd2`` stuck at 1    equivalent: the last of three
                                     in ``prefilter_done``                      starts sets the result
======  =====================  ====  =========================================  =============================

The numbers in the sign-off's list were 8, 9 and 105 in run 009. In this run the third is 106,
because one more control mutant was proved equivalent and replaced ahead of it.

Variance middle of lane 0
-------------------------

With bit 6 stuck, ``mantissa != 0`` always holds, so ``not_a_number`` is asserted for every code
with exponent 31. The only code that then converts differently is +Inf (0x7C00), which gives the
U8.16 maximum in the design and 0 in the mutant. For -Inf the sign bit gives 0 in both.

The instance converts the variance field (bits 63:48) of window pixel 1, and its value is used only
in prefilter cycles, when ``row_middle`` loads it. Every prefilter read falls inside the region that
the previous stage wrote (the specification, section "Data flow"). That field has two writers. The
variance unit saturates its value at 255.99998 before the conversion to FP16, and the normalization
writes A_v / (8 W^2), which is at most 256 because the sum of w^2 never exceeds W^2 (section
"Accumulation"). Both stay at or below 0x5C00 (256.0). The colour buffers are not writable from any
port, so +Inf never reaches this instance in a cycle that counts.

The sign-off proof cuts the macros out and takes their read data as free inputs. With 0x7C00 on a
colour bank during a prefilter read, the mutant can change the colour egress, so a proof of that
kind cannot show the equivalence. Its log in this run is empty, and the mutant stays a survivor.

First normalized sum of the temporal reciprocal
-----------------------------------------------

The mutant loads 1 into ``first_norm[10]`` in every cycle. ``norm`` is the valid weight sum S
shifted so that its leading one lands on bit 10, so ``norm[10]`` is 1 whenever S > 0, and the
mutant matches the design there. For S = 0, ``norm`` is 0, and the mutant carries 1024 in
``first_norm`` and ``second_norm`` where the design carries 0. Every other stage value is the same
in both, that of table segment 0 at offset 0, and the final shift is 0. The quadratic then gives
q = 1,048,575. The remainder test compares (q + 1) * 1024 = 2^30 with 2^30 in the mutant and 0 with
2^30 in the design, and both pass, so both write ``reciprocal`` = 2^20. A ``load[1]`` always
follows the ``load[0]`` of the same pixel, because ``valid`` is a shift register, so the forced bit
always sits beside that pixel's own ``norm``.

The result for S = 0 is not used in any case. The normalized weights of stage 9 take
``s8_wait.tap_valid[i] ? (w_i * reciprocal + 512) >> 10 : 0``, stage 5 clears ``tap_valid`` of every
pixel with S = 0, and the reciprocal registers load on the same valid bits as the wait stages
(``valid[3]`` to ``valid[6]``). A proof needs the relation between ``first_norm[10]`` and the zero
fields of the same stage, or between it and the wait stage's ``tap_valid``. Neither is an equality
of two signals, and the proof gave no answer within its limit (its log is empty).

Prefilter done of lane 1
------------------------

The mutant raises ``prefilter_done`` after each of the three prefilter rows, not only after row 2,
so lane 1 starts its reciprocal sequence three times. The sequencer issues a group's rows at slot
positions 1 to 3, and a slot can stall only at position 0, so the three rows always reach the lanes
in three consecutive cycles. A core reset in between also returns ``phase`` to idle.

A start loads ``radicand``, ``remainder`` and ``root`` and sets ``phase`` to 1. The operands, the
product, the denominator and ``reciprocal`` load only in phases 7 to 19, which the first two starts
never reach. From the third start on, the mutant's state equals the design's, and ``reciprocal`` is
written in the same cycle with the same value. The previous group's rows came one slot (28 cycles)
earlier, so its 20-cycle sequence has ended before the first extra start and nothing in flight is
cut short. The equivalence rests on the sequencer's slot schedule, and the proof did not establish
it within its limit either.

Simulation of the three mutants
-------------------------------

To back the arguments we applied each mutant by hand to a scratch copy of the RTL (lane 0 alone for
the first, lane 1 alone for the third) and ran the eleven bench runs from zeros and from ones, with a
running hash of every output port at every edge of both clocks. In all 22 runs of each mutant the
hash equals that of the design. The same runs show that each changed condition was reached where it
could be. Lane 1 started its reciprocal three times per group, the temporal unit loaded 188 to 22,910
pixels with S = 0 per run, and the largest variance code in a prefilter read of lane 0 was 0x5C00,
in the review run.

A fourth scratch mutant, ``row_summed_index == 2'd1``, starts the reciprocal on a partial prefilter
sum. It changes the hash and fails the bench, so the comparison does see a real change.

Results
-------

``signoff run signoff/dnr_tile.toml --only bench,mutants,coverage -j 4 --out build/signoff/mut`` on
commit 29f17f0, whose RTL and bench are those of run 009, took 11 minutes. A first run of the same
command gave the same survivors and counts::

    PASS  bench        15 of 15 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 664 s
            note: survivor 8 (all): rtl/dnr_lane_fp16_fix.sv:42: g_lane[0].u_lane.u_variance_middle.mantissa[6] stuck at 1 ...
            note: survivor 9 (all): rtl/dnr_front_reciprocal.sv:107: bit 10 of the value after 'if (load[0]) begin' stuck at 1 ...
            note: survivor 106 (control): rtl/dnr_lane.sv:228: 'row_summed_index == 2'd2' stuck at 1 ...
    SIGNOFF PARTIAL dnr_tile (not signed off): 3 passed; not run: lock, design, gatesim, ...

The mutant items read "93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)" and
"95 % (at least 70), 19 of 20 caught (4 others proved equivalent)". The eleven bench runs took
15.8 s of simulation together, within the 40 s rule.

===========================  =========================  =========================
figure                       run 009 (whole sign-off)   this run
===========================  =========================  =========================
mutants over all modules     28 of 30 (93.3%)           28 of 30 (93.3%)
mutants in control logic     19 of 20 (95.0%)           19 of 20 (95.0%)
proved equivalent            2 and 3                    2 and 4
survivors                    3                          3, all shown equivalent
line and branch coverage     99.39%, 99.22%             99.39%, 99.22%
===========================  =========================  =========================

Not covered: the three arguments are checked by hand and by simulation, not by a proof. A change to
the prefilter slot schedule, to the saturation of the variance unit or to the clearing of
``tap_valid`` at stage 5 would void the matching argument, and that mutant would then need a test.
