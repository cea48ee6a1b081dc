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
throughput over consecutive blocks with export holds and the worst
two-block sequence (runs blocks-01 and blocks-02),
takes the derivative top's global routing overflow from 231 to 79 (run
overflow8-01), brings its spare cells within 279 um of wire (run
spares-02), and hands the derivative off with file names that carry its
level names. The RTL is that of release 1.2.

2. Method
=========

The main figures of all four levels were written to ``runs/signoff.csv``
by the sign-off command with ``--record``: the derivative top's from its
whole sign-off on the layout of run overflow8-01, and the bench figures of
all four levels from bench-only runs with the new case. The two runs
below started from clean clones of commit ``66ace2b`` (tag
``release-1.3``) in folders beside the locked files, each with an empty
build folder and an empty ``HOME``, with their layout sessions pinned to
four cores at four threads, so their layouts are those of the runs on four
cores before. The derivative's run started at 18:35 UTC on eight cores.
The released design's run started at 21:11 UTC on the whole machine with
eight sign-off jobs, beside the last steps of the other runs.

Three earlier attempts did not make a whole record. A pair from commit
``e4b78d8`` passed every step through the strict antenna deck at all four
levels; then the derivative's kit comparison was killed after 1,428 s, by
no step of the project, and the released run's later steps were lost
when the session ended. A pair from commit ``fd11de4`` was stopped
after 22 minutes, when the worst-arrangement case gained the next
block (run blocks-02). A first released run from ``66ace2b``, beside the
derivative's run above, gave SIGNOFF PASS at ``xeng_part`` and
``xeng_top`` and passed every step but one. Its kit comparison failed: a
process outside the project suspended the step (SIGSTOP) for 34
minutes while the derivative's ran, its builds then counted 2,030 s
against the comparison's limit of 3,600 s for builds and runs, which the
remaining runs could not meet, and it was then stopped. That run
is superseded by the released run below.

3. Result
=========

All four levels gave SIGNOFF PASS under the release bars. Each of the two runs passed all 30 of its steps. The
released design's steps:

.. code-block:: text

   commit 66ace2b, CELLS 6
   started 2026-12-24 21:11:37 UTC
   PASS  part-layout (240 s)
   PASS  part-signoff (1118 s)
   SIGNOFF PASS xeng_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  top-layout (420 s)
   PASS  top-signoff (2407 s)
   SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  flat-timing (72 s)
   PASS  part-equivalence (46 s)
   PASS  part-scan (6 s)
   PASS  top-scan (35 s)
   PASS  part-floorplan (5 s)
   PASS  top-floorplan (3 s)
   PASS  constraint-pairs (1 s)
   PASS  part-current (13 s)
   PASS  top-current (9 s)
   PASS  part-hold (1 s)
   PASS  top-hold (0 s)
   PASS  top-hold-negative (2 s)
   PASS  antenna-negative (16 s)
   PASS  part-spares (17 s)
   PASS  top-spares (17 s)
   PASS  spares-negative (172 s)
   PASS  top-antenna (2417 s)
   PASS  stream-compare (2518 s)
   PASS  four-state (52 s)
   PASS  seq-wrap (813 s)
   PASS  seq-wrap-mutant (663 s)
   PASS  handoff (89 s)
   PASS  handoff-check (169 s)
   PASS  handoff-negative (403 s)
   PASS  clock-window (66 s)
   PASS  window-negative (63 s)
   ended 2026-12-25 00:29:10 UTC, 197 minutes
   signoff steps: 30 passed, 0 failed

The derivative's steps:

.. code-block:: text

   commit 66ace2b, CELLS 8
   started 2026-12-24 18:35:02 UTC
   PASS  part-layout (202 s)
   PASS  part-signoff (1124 s)
   SIGNOFF PASS xeng_part8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  top-layout (373 s)
   PASS  top-signoff (2310 s)
   SIGNOFF PASS xeng_top8: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  flat-timing (66 s)
   PASS  part-equivalence (39 s)
   PASS  part-scan (3 s)
   PASS  top-scan (17 s)
   PASS  part-floorplan (3 s)
   PASS  top-floorplan (3 s)
   PASS  constraint-pairs (0 s)
   PASS  part-current (11 s)
   PASS  top-current (8 s)
   PASS  part-hold (1 s)
   PASS  top-hold (0 s)
   PASS  top-hold-negative (1 s)
   PASS  antenna-negative (18 s)
   PASS  part-spares (19 s)
   PASS  top-spares (15 s)
   PASS  spares-negative (213 s)
   PASS  top-antenna (2623 s)
   PASS  stream-compare (2939 s)
   PASS  four-state (40 s)
   PASS  seq-wrap (760 s)
   PASS  seq-wrap-mutant (839 s)
   PASS  handoff (103 s)
   PASS  handoff-check (207 s)
   PASS  handoff-negative (355 s)
   PASS  clock-window (64 s)
   PASS  window-negative (68 s)
   ended 2026-12-24 22:02:06 UTC, 207 minutes
   signoff steps: 30 passed, 0 failed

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

The six-cell partition and top were also rebuilt in this session from
commit ``4d3db3b`` of release 1.2, through the final layout. Their
synthesized and final netlists and final DEF files are equal byte for
byte to those of the first released run from ``66ace2b`` and of the released run of section 3, so the
released design's netlists and layouts are unchanged: the routing capacity
change of run overflow8-01 clips a box that does not reach the released
channel, and the spare group of run spares-02 is added only with
``CELLS=8``. The derivative's hand-off folder holds only files named
after its levels (``xeng_part8.gds``, ``xeng_top8_slow_1p08V_125C.lib``,
``xeng_top8_shift_fast_1p32V_m40C.lib`` and so on, 30 files and the
checksums).

4. Not checked and open
=======================

The runs shared the machine with each other, so their step times are not
comparable with those of release-07. The kit comparison took 2,939 s of
its limit of 3,600 s for builds and runs in the derivative's run and 2,518 s
in the released run: since the bench gained its two worst-case runs, it
simulates 44 runs at four jobs, and a loaded machine can take it past the
limit. Continuous integration was timed after this commit, at commit ``9ba068d``, where it took 14.4 minutes beside the released run's strict antenna deck (see the README).
