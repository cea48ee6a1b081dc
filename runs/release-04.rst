.. ======================================================================
.. release-04.rst
.. Release run with the strict antenna deck and the long bench run
.. ======================================================================

==================================================================
Run release-04: release 1.0.1, every project check in one run
==================================================================

1. Purpose
==========

After release 1.0 (commit ``c99cf22``, run release-02), ``make signoff``
gained four steps: the strict antenna deck on the merged top and its test
layout (run antenna-01), and the long bench run ``seq_wrap`` on the RTL and
on the RTL with partition mutant 102 (run mutants-03). The testbench
gained the run ``seq_wrap``. RTL, constraints and flow are those of
release 1.0. This run is the release 1.0.1 candidate: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit ``999614d`` with an
empty build folder and an empty ``HOME``, in a folder beside the project's
shared files, so that the sign-off command's lock check compares the
locked files (a first attempt, release-03, ran from a folder where the
lock was not found, reported the lock check as not applicable, and was
stopped after the partition's sign-off).

2. Result
=========

Both levels gave SIGNOFF PASS under the release bars, and all 24 steps
passed, in 67 minutes of wall time (09:30:16 to 10:37:25 UTC). The step
lines and verdicts are quoted below.

.. code-block:: text

   commit 999614d
   PASS  part-layout (93 s)
   PASS  part-signoff (465 s)
   SIGNOFF PASS xeng_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  top-layout (123 s)
   PASS  top-signoff (1056 s)
   SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  flat-timing (32 s)
   PASS  part-scan (1 s)
   PASS  top-scan (7 s)
   PASS  part-floorplan (2 s)
   PASS  top-floorplan (1 s)
   PASS  constraint-pairs (1 s)
   PASS  part-current (5 s)
   PASS  top-current (3 s)
   PASS  part-hold (1 s)
   PASS  top-hold (0 s)
   PASS  top-hold-negative (1 s)
   PASS  antenna-negative (7 s)
   PASS  top-antenna (880 s)
   PASS  stream-compare (463 s)
   PASS  four-state (14 s)
   PASS  seq-wrap (314 s)
   PASS  seq-wrap-mutant (326 s)
   PASS  handoff (43 s)
   PASS  handoff-check (60 s)
   PASS  handoff-negative (131 s)
   signoff steps: 24 passed, 0 failed
   PASS  bench        12 of 12 items passed, 166 s                  (partition)
   PASS  bench        13 of 13 items passed, 196 s                  (top)
   PASS  record       18 of 18 items passed, 0 s                    (both levels)
   mutants all 96.667 % (at least 85), 29 of 30 caught               (partition)
   mutants all 86.667 % (at least 85), 26 of 30 caught               (top)
   stream compare: PASS, 82688 words identical over 18 runs
   antenna strict: PASS (0 markers)
   seq_wrap second stream: 1123360 words received in 2081 blocks, 0 runs out of order, highest seq 129
   mutant 102: ERROR at 41023524000 (cycle 4266173): channel 0: export 128 (seq 128) ended after 17 words
   mutant 102: BENCH FAIL (964 errors)

The routed DEF files of both levels and the top's routed netlist are
identical to those of run release-02. The handed-off GDS of the top has
the same content as that of release-02 but for the date records of its
headers (452 of them; read with a short record walker over the stream).

.. table:: Before and after

   ==================================  ===============  ===============
   Figure                              release-02       release-04
   ==================================  ===============  ===============
   commit                              c99cf22          999614d
   steps passed                        20 of 20         24 of 24
   top setup and hold (ns)             +0.880, +0.072   +0.880, +0.072
   partition setup and hold (ns)       +1.011, +0.066   +1.011, +0.066
   mutants caught, top                 26 of 30,        26 of 30,
                                       19 of 20         19 of 20
   mutants caught, partition           29 of 30,        29 of 30,
                                       19 of 20         19 of 20
   strict antenna deck, merged top     not in the run   0 markers
   long run past seq 127               not in the run   passes; mutant
                                                        102 fails
   wall time                           39.5 minutes     67 minutes
   ==================================  ===============  ===============

Of the 27 minutes more, 25 are the strict antenna deck (880 s) and the two long
runs (314 s and 326 s).

3. Not checked
==============

As in run release-02: the partition's extra DRC rules are left out at a
release (they passed in run signoff-01, and on the merged top in run
drc-extra-01), and the top's 30 equivalence compare points in
``u_tracker.s2_pow_high`` rest on random cycles. The sign-off command's
mutant check still counts partition survivor 102, since ``seq_wrap`` is not
a run of its bench.
