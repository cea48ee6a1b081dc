.. ======================================================================
.. release-01.rst
.. Release run of both levels
.. ======================================================================

==============================================
Run release-01: release 1.0 from a clean clone
==============================================

1. Purpose
==========

Run signoff-01 signed both levels off from a clean checkout, recorded
their figures and failed only on the hand-off pin check. That check was
corrected, the hold buffer check and the hand-off's bad-input cases were
added to ``make signoff``, and the bench gained the run ``export_hold``
(run mutants-02). This run is the release candidate: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit ``11c6432`` with an
empty build folder and an empty ``HOME``, so that both sign-off runs apply
the release bars and compare their figures with ``runs/signoff.csv``.

2. Result
=========

Both levels gave SIGNOFF PASS under the release bars, and all twenty
steps passed, in 49 minutes 12 seconds of wall time (06:41:56 to
07:31:07 UTC). The step lines and verdicts are quoted below.

.. code-block:: text

   commit 11c6432
   PASS  part-layout (121 s)
   PASS  part-signoff (568 s)
   SIGNOFF PASS xeng_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  top-layout (162 s)
   PASS  top-signoff (1183 s)
   SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  flat-timing (36 s)
   PASS  part-scan (2 s)
   PASS  top-scan (9 s)
   PASS  part-floorplan (2 s)
   PASS  top-floorplan (2 s)
   PASS  constraint-pairs (0 s)
   PASS  part-current (6 s)
   PASS  top-current (4 s)
   PASS  part-hold (1 s)
   PASS  top-hold (0 s)
   PASS  top-hold-negative (1 s)
   PASS  stream-compare (551 s)
   PASS  four-state (17 s)
   PASS  handoff (48 s)
   PASS  handoff-check (75 s)
   PASS  handoff-negative (163 s)
   signoff steps: 20 passed, 0 failed

The record check passed at both levels (18 of 18 figures within 2 % of
run signoff-01). The partition's sign-off left out the kit's extra DRC
rules, as a release of over 10,000 cells does; they passed on its GDS in
run signoff-01 and on the merged top in run drc-extra-01. The routed
DEF and netlist of both levels are identical to those of run signoff-01.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=1.3677e+07 ... power_mw=151.39 period_ns=9.615 setup_slack_ns=0.87958 hold_slack_ns=0.071779
   stream compare: PASS, 64192 words identical over 16 runs
   scan shift: 4 chains, 0 wrong
   hold buffers: PASS, none on a reset net
   hold buffers: FAIL, 1 on reset nets                   (the planted bad input)
   hand-off read-back timing: PASS
   hand-off abstract pins: PASS
   negative case netlist: the check failed, as it must
   negative case liberty: the check failed, as it must
   negative case lef: the check failed, as it must

The figures are compared below with run signoff-01.

.. table:: Before and after

   ==================================  ===============  ===============
   Figure                              signoff-01       release-01
   ==================================  ===============  ===============
   commit                              bea3118          11c6432
   sign-off bars                       normal           release
   top setup, slow (ns)                +0.880           +0.880
   top hold, fast (ns)                 +0.072           +0.072
   partition setup, hold (ns)          +1.011, +0.066   +1.011, +0.066
   flat timing, func setup and hold    +0.879, +0.066   +0.879, +0.066
   partition control mutants caught    17 of 20         18 of 20
   kit comparison                      45,696 words,    64,192 words,
                                       14 runs          16 runs
   hold buffers, top and partition     1,080 and 353    1,080 and 353
   steps passed                        15 of 16         20 of 20
   wall time                           65.7 minutes     49.2 minutes
   ==================================  ===============  ===============

The hand-off views were written to ``build/handoff/`` from the databases
that the two sign-off runs judged. The merged top GDS is 82,053,652 bytes
(SHA-256 beginning ``b9af7fc594a0f6a1``) and the partition's 48,506,300
bytes (``fbd505774d15a5d3``). ``SHA256SUMS`` lists every view.

3. Not checked
==============

The partition's extra DRC rules were not run in this run (see above).
The top's sign-off decides 30 of its 13,889 equivalence compare points by
random simulation and not by proof. Survivors 95 and 102 of the
partition's mutant check and the five of the top's stay as listed in runs
mutants-01 and mutants-02. The read-back times the top with the
partitions' timing views, not flat; flat timing is a step of its own.
