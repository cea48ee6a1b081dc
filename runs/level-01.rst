.. ======================================================================
.. level-01.rst
.. Full-scale level run and the tracker's level without bit 31
.. ======================================================================

=====================================================================
Run level-01: full-scale level, and a level missing bit 31 of a path
=====================================================================

1. Fault
========

The fault is line 279 of ``rtl/top/xeng_tracker.sv`` taking bits 30:16 of
a low path's tracked power (paths 0 to 7), zero-extended, where it exceeds
its partner path ``j + 8``, instead of bits 31:16. It passed every check of
the test command at commit ``1cb36ab``.

A path's tracked power has bit 31 set only at exactly 2^31, the power of
samples (-128, -128). By arithmetic on the tracker's update, a tracked power
below 2^31 stays below it while the shift is 1 or more, so a path holds
2^31 only with such samples from its first touch on, or on a beat with such
a sample at ``TRACK_SHIFT`` 0. The fault then turns a level of 0x8000
into the largest of the channel's other pairs, and changes an export
only where ``BURST_LEVEL`` or a gain threshold of ``GAIN_TARGET`` lies
between the two. Which of the locked bench's cases come near that was not
analysed.

2. Test
=======

``tests/cases/level/make_case.py`` writes a stream of 32 blocks at
``K = 16``, ``TRACK_SHIFT`` 4, ``BURST_LEVEL`` 0x8000, ``GAIN_TARGET`` 12
and ``CAP8`` equal to CAPMAX, and the model's words, into the build
folder. In each partition, local channels 0, 4, 7, 10, 12 and 14 hold one
path of 0 to 7 at (-128, -128) with the rest at amplitude 40; local
channels 2, 5, 9 and 13 hold the same and their partner path at
(-128, 127), power 0x7f01; local channels 3 and 11 hold a path of 8 to 15
at full scale, and 6 both paths of a pair; 1, 8 and 15 are at amplitude
60. The full-scale path moves over all eight pair slots. The generator
checks that every channel exports once, that every channel with a
full-scale low path exports in 8-bit mode or at gain 6, and that some
of each kind export in 8-bit mode, and runs the model a second time with
the faulty level to check that some word changes.

``tests/level_tb.sv`` resets the top, reads CAPMAX from INFO and checks it
against the case, programs the registers, sends every beat with ``in_first``
on each channel 0 beat, clears ENABLE, waits for BUSY to fall, and then
requires every expected word once and no other word.

3. Results
==========

Run on commit ``996b2f1`` by the test command (``.ci/run`` on a clean
clone with an empty ``HOME``), two-state from a random start:

.. table:: Full-scale level run

   ===========================  =====  ============  ==========  =========
   Build                        Cells  Words seen    Unexpected  Verdict
   ===========================  =====  ============  ==========  =========
   RTL (``make level-bench``)   6      8,704/8,704   0           BENCH PASS
   RTL (``make level-bench``)   8      8,704/8,704   0           BENCH PASS
   RTL with the fault           6      2,176/8,704   6,528       BENCH FAIL
   ===========================  =====  ============  ==========  =========

With the fault at 8 cells (``make level-mutant CELLS=8``, run outside the
test command) the bench also failed, with 2,176 of 8,704 words and 6,528
unexpected. The model with the faulty level changes 6,528 words as well.
In the model's correct stream, 3 channels a partition export in 8-bit
mode with 6 cells and 5 with 8 (local channels 0, 2 and 3, and 4 and 5
with 8 cells), and the 4-bit channels export at gains 4, 5 and 6. With
the fault, channel 0 exported at 4 bits and gain 4 where the model gives
8-bit mode.

The test command passed all 18 checks in 391 s on that clone
(``signoff-bench`` 388 s of it, ``level-bench`` 4 s, ``level-mutant`` 2 s,
``level-bench8`` 5 s).

4. Not checked
==============

- The run does not use ``TRACK_SHIFT`` 0, backpressure on the output or
  gaps in the input.
- It is not a bench of the sign-off command, so the sign-off's coverage
  and mutant checks do not count it.
