.. ======================================================================
.. release-02.rst
.. Release run with the bench run export_overlap
.. ======================================================================

====================================================
Run release-02: release 1.0 with the full bench
====================================================

1. Purpose
==========

After run release-01 the bench gained the run ``export_overlap``, which
kills survivor 95 of the partition's mutant check (run mutants-02). The
bench is part of both sign-off runs, so the release was made again:
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``c99cf22`` with an empty build folder and an empty ``HOME``. The RTL,
constraints and flow are those of release-01.

2. Result
=========

Both levels gave SIGNOFF PASS under the release bars, and all twenty
steps passed, in 39 minutes 28 seconds of wall time (08:00:15 to
08:39:43 UTC). The verdict lines and the lines that changed against run
release-01 are quoted below.

.. code-block:: text

   commit c99cf22
   SIGNOFF PASS xeng_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  bench        12 of 12 items passed, 191 s                  (partition)
   PASS  mutants      2 of 2 items passed, 429 s                    (partition)
   mutants control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s                    (both levels)
   stream compare: PASS, 82688 words identical over 18 runs
   signoff steps: 20 passed, 0 failed

The routed DEF and netlist of both levels are identical to those of runs
signoff-01 and release-01. The handed-off GDS files have the same size as
those of run release-01 and differ only in the date records of the
library and structure headers: with those records left out, both files
give the same SHA-256 (read with a short record walker over the GDS
stream).

.. table:: Before and after

   ==================================  ===============  ===============
   Figure                              release-01       release-02
   ==================================  ===============  ===============
   commit                              11c6432          c99cf22
   bench runs                          8                9
   partition control mutants caught    18 of 20         19 of 20
   top mutants caught                  26 of 30,        26 of 30,
                                       19 of 20         19 of 20
   kit comparison                      64,192 words,    82,688 words,
                                       16 runs          18 runs
   top setup and hold (ns)             +0.880, +0.072   +0.880, +0.072
   partition setup and hold (ns)       +1.011, +0.066   +1.011, +0.066
   steps passed                        20 of 20         20 of 20
   wall time                           49.2 minutes     39.5 minutes
   ==================================  ===============  ===============

3. Not checked
==============

As in run release-01: the partition's extra DRC rules are left out at a
release (they passed in run signoff-01, and on the merged top in run
drc-extra-01), the top's 30 equivalence compare points in
``u_tracker.s2_pow_high`` rest on random cycles, and survivor 102 of the
partition's check and the five of the top's stay as recorded in runs
mutants-01 and mutants-02.
