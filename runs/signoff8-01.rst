.. ======================================================================
.. signoff8-01.rst
.. First sign-off of both eight-cell levels
.. ======================================================================

=================================================
Run signoff8-01: first sign-off of the derivative
=================================================

1. Purpose
==========

This run was the derivative's first whole sign-off, every check and mode,
``signoff run signoff/xeng_part8.toml`` on the partition of run part8-01
(layout B) and then ``signoff run signoff/xeng_top8.toml`` on the top of run
top8-01, each at ``-j 6`` on six cores. The testbench was still release
1.2's, which prints neither ``FIGURE cells`` nor ``FIGURE burst_channels``,
and no row of ``runs/signoff.csv`` named the new levels. Flat timing, the
scan shift of both levels and the project's own checks followed on the same
databases.

2. Verdicts
===========

.. table:: Sign-off verdicts

   ==========  =======  ======  =======================================================
   Level       Verdict  Passed  Failed, by class
   ==========  =======  ======  =======================================================
   xeng_part8  FAIL     28      goals: no ``bench_cells`` and ``bench_burst_channels``
                                figure (bench); record: no row (run table)
   xeng_top8   FAIL     27      drc: one TM2.bR space (layout); levels: the partition's
                                report says FAIL; goals and record as the partition
   ==========  =======  ======  =======================================================

The partition took 31 minutes and the top 23. The lines below are from the
sign-off reports.

::

   xeng_part8: SIGNOFF FAIL (not signed off): 28 passed; failed: goals, record
   xeng_top8:  SIGNOFF FAIL (not signed off): 27 passed; failed: drc, levels, goals, record
   FAIL  drc  3 of 4 items passed
     fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one
     line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um' at
     (2669.68, 1359.62) in xeng_top

3. Figures
==========

.. table:: Figures of the sign-off reports

   ====================================  ==============  ==============
   Figure                                xeng_part8      xeng_top8
   ====================================  ==============  ==============
   setup, func, slow                     +1.080 ns       +0.500 ns
   setup, shift, slow                    +4.872 ns       +2.245 ns
   hold, func, fast                      +0.067 ns       +0.094 ns
   hold, shift, fast                     +0.067 ns       +0.094 ns
   power                                 26.97 mW        156.75 mW
   static IR drop                        0.060 %         0.487 %
   utilization (sign-off's figure)       53.0 %          -
   die area                              2,923,624 um2   14,185,513 um2
   lines, branches                       99.1 %, 98.5 %  99.4 %, 99.1 %
   mutants caught (all, control)         29/30, 19/20    26/30, 19/20
   equivalence left to random cycles     272 of 26,118   30 of 13,887
   ====================================  ==============  ==============

The partition's survivors are 3 and 103. Survivor 103 is the eight-cell
draw's number of release 1.2's survivor 102, the same bit of the same
select, which ``make seq-wrap-mutant CELLS=8`` kills. The top's survivors
are 21, 24, 26, 28 and 94, the same as release 1.2's (run mutants-01).

4. Causes and fixes
===================

The TopMetal2 straps of the top alternate VDD and VSS every 37.8 um from an
offset of 20 um. With partitions 1341.90 um high, the straps fell at
1354.34 and 1392.14 um, over both edges of the channel (1353.24 to 1391.04
um) and none inside it, and the grid generator repaired the channel with a
2 um strap at 1362.90 um, 4.56 um from the 6 um strap below it. The grid
script now moves the offset by a quarter pitch where no strap lies wholly
inside the channel. The derivative's straps then start from 38.9 um, with
one at 1373.24 um, and the sign-off's DRC alone passed on the rebuilt top
(821 s). The released top keeps 20 um and its DEF is byte-equal to release
1.2's.

The bench failures are answered by the derivative's testbench, and the
record failures by rows written with ``--record`` from the final layouts.
Both are in run signoff8-02.

5. Own checks on these databases
================================

.. table:: Project checks on the signoff8-01 databases

   ====================================  ============================================================
   Check                                 Result
   ====================================  ============================================================
   flat timing, func, slow and fast      setup +0.500 ns, hold +0.059 ns; 32 multiply cells counted
   flat timing, shift, slow and fast     setup +1.042 ns, hold +0.059 ns
   scan shift, partition                 4 chains, 1,029 bits compared, none wrong; 8 cells counted
   scan shift, top                       4 chains of 9,280 to 9,285 flops, none wrong; 32 counted
   equivalence proof, routed partition   equivalent, 32 s
   current density, partition            worst 0.257 of the limit
   hold buffers                          421 and 1,313, none on a reset net
   spare cells                           partition within 246 um of wire, top within 561 um
   floorplan, final DEFs                 53.0 % and 51.9 %, channel 37.80 um, keep-out clear
   ====================================  ============================================================

6. Not checked
==============

The hand-off views of this run were read back in ``make handoff-check
CELLS=8``, which failed on the top's output hold at the fast corner (run
signoff8-02, section 5). The top's current density waits for a top run
with IR results in place of this one's.
