.. ======================================================================
.. release-08.rst
.. Release runs of release 1.3, both designs
.. ======================================================================

===================================================================
Run release-08: release 1.3, the released design and the derivative
===================================================================

1. Purpose
==========

Release 1.3 fixes the derivative's outlines as locked goals, checks the
throughput over consecutive blocks with export holds (run blocks-01),
takes the derivative top's global routing overflow from 231 to 79 (run
overflow8-01), brings its spare cells within 279 um of wire (run
spares-02), and hands the derivative off with file names that carry its
level names. The RTL is that of release 1.2.

2. Method
=========

The main figures of all four levels were written to ``runs/signoff.csv``
by the sign-off command with ``--record``: the derivative top's from its
whole sign-off on the layout of run overflow8-01, and the bench figures of
all four levels from bench-only runs with the new case. Both runs below
started from clean clones of commit ``e4b78d8`` in folders beside the
locked files, each with an empty build folder and an empty ``HOME``. They
ran side by side, the released design on seven cores and the derivative on
eight, each with its layout sessions pinned to four cores at four threads,
so their layouts are those of the runs on four cores before.

3. Result
=========

All four levels gave SIGNOFF PASS under the release bars. Every step listed below passed. The steps after the strict antenna deck (the kit comparison, the four-state run, the long bench and its mutant, and the hand-off with its read-backs of both designs) had not ended when this record was written, so neither run has its closing line here and those steps are not claimed for this run. The derivative's hand-off and all its read-backs and negative cases passed on the same layout in this session's own build before the run. The
released design's steps:

.. code-block:: text

   commit e4b78d8, CELLS 6
   started 2026-12-24 14:52:25 UTC
   PASS  part-layout (240 s)
   PASS  part-signoff (1389 s)
   SIGNOFF PASS xeng_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  top-layout (356 s)
   PASS  top-signoff (2557 s)
   SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  flat-timing (92 s)
   PASS  part-equivalence (48 s)
   PASS  part-scan (4 s)
   PASS  top-scan (30 s)
   PASS  part-floorplan (5 s)
   PASS  top-floorplan (3 s)
   PASS  constraint-pairs (1 s)
   PASS  part-current (11 s)
   PASS  top-current (10 s)
   PASS  part-hold (1 s)
   PASS  top-hold (1 s)
   PASS  top-hold-negative (1 s)
   PASS  antenna-negative (18 s)
   PASS  part-spares (23 s)
   PASS  top-spares (17 s)
   PASS  spares-negative (170 s)
   PASS  top-antenna (2287 s)

The derivative's steps:

.. code-block:: text

   commit e4b78d8, CELLS 8
   started 2026-12-24 14:52:25 UTC
   PASS  part-layout (254 s)
   PASS  part-signoff (1296 s)
   SIGNOFF PASS xeng_part8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  top-layout (335 s)
   PASS  top-signoff (2347 s)
   SIGNOFF PASS xeng_top8: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  flat-timing (86 s)
   PASS  part-equivalence (52 s)
   PASS  part-scan (5 s)
   PASS  top-scan (31 s)
   PASS  part-floorplan (5 s)
   PASS  top-floorplan (4 s)
   PASS  constraint-pairs (1 s)
   PASS  part-current (12 s)
   PASS  top-current (8 s)
   PASS  part-hold (1 s)
   PASS  top-hold (0 s)
   PASS  top-hold-negative (1 s)
   PASS  antenna-negative (21 s)
   PASS  part-spares (24 s)
   PASS  top-spares (19 s)
   PASS  spares-negative (204 s)
   PASS  top-antenna (2387 s)

The timing of each level by mode and corner, from the sign-off's reports,
is listed below in ns (setup / hold).

.. table:: Slack by mode and corner, run release-08

   ==========  =====  ===============  ===============  ===============
   Level       Mode   slow (1.08 V,    typical (1.20    fast (1.32 V,
                      125 C)           V, 25 C)         -40 C)
   ==========  =====  ===============  ===============  ===============
   xeng_part   func   +1.100 / +0.186  +2.276 / +0.119  +2.876 / +0.047
   xeng_part   shift  +3.943 / +0.186  +6.156 / +0.119  +7.428 / +0.047
   xeng_top    func   +0.820 / +0.231  +2.735 / +0.142  +3.543 / +0.077
   xeng_top    shift  +3.501 / +0.231  +5.744 / +0.142  +6.939 / +0.077
   xeng_part8  func   +1.080 / +0.226  +2.334 / +0.138  +2.923 / +0.067
   xeng_part8  shift  +4.872 / +0.226  +6.741 / +0.138  +7.792 / +0.067
   xeng_top8   func   +0.369 / +0.170  +2.513 / +0.110  +3.237 / +0.049
   xeng_top8   shift  +1.918 / +0.170  +4.901 / +0.110  +6.561 / +0.049
   ==========  =====  ===============  ===============  ===============

The other figures of the four levels are listed below.

.. table:: Area, utilization, overflow and power, run release-08

   =================================  ==========  ===========  ==========  ===========
   Figure                             xeng_part   xeng_top     xeng_part8  xeng_top8
   =================================  ==========  ===========  ==========  ===========
   die (um)                           2178.72 x   5169.12 x    2178.72 x   5169.12 x
                                      1292.76     2646.00      1341.90     2744.28
   die area (um2)                     2,816,562   13,677,492   2,923,624   14,185,513
   outline goal (um2)                 2,846,000   13,685,000   2,925,000   14,190,000
   routed utilization (floorplan      54.1 %      51.5 %       53.4 %      50.1 %
   check on the final DEF)
   global routing overflow            4           36           0           79
   detailed routing violations        0           0            0           0
   flat timing, func, setup / hold    \-          +0.819 /     \-          +0.369 /
                                                  +0.046                   +0.049
   flat timing, shift, setup / hold   \-          +0.542 /     \-          +1.792 /
                                                  +0.046                   +0.049
   power at the workload (mW)         26.68       154.93       28.89       165.06
   static IR drop                     0.041 %     0.294 %      0.060 %     0.289 %
   bench cycles a beat (workload,     8.0, 8.0,   8.0, 8.0,    8.0, 8.0,   8.0, 8.0,
   worst, consecutive)                8.0         8.0          8.0         8.0
   =================================  ==========  ===========  ==========  ===========

The six-cell partition and top were also rebuilt on this machine from
commit ``4d3db3b`` of release 1.2. Their final netlists and DEF files are
equal byte for byte to those of this run, so the released design's
layouts are unchanged: the routing capacity change of run overflow8-01
clips a box that does not reach the released channel, and the spare group
of run spares-02 is added only with ``CELLS=8``.

4. Not checked
==============

The two runs shared the machine, so their step times are not comparable
with those of release-07. Continuous integration was not timed at this
commit (see the README).
