.. ======================================================================
.. signoff-01.rst
.. Clean make signoff of both levels
.. ======================================================================

=====================================================
Run signoff-01: both levels from a clean checkout
=====================================================

1. Purpose
==========

Both levels had passed the sign-off command only in separate runs, on
layouts that were later changed (part-signoff-02 on part-04, top-signoff-02
on top-05). This run rebuilt both levels from RTL to GDS in one
``make signoff``, from a clean clone of commit ``bea3118`` with an empty
build folder and an empty ``HOME``, signed both off with ``--record``, and
ran the project's own checks on the signed-off databases. The run took
65 minutes 43 seconds of wall time on ten cores for the sign-off runs
(05:30:10 to 06:35:53 UTC).

2. Result
=========

The sign-off command gave SIGNOFF PASS at both levels, with the outline
goals of both. Fifteen of the sixteen steps passed, and the hand-off
read-back failed on the top's supply pins (section 3). The step lines and
verdicts are quoted below.

.. code-block:: text

   commit bea3118
   PASS  part-layout (117 s)
   PASS  part-signoff (1737 s)
   SIGNOFF PASS xeng_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  top-layout (132 s)
   PASS  top-signoff (1152 s)
   SIGNOFF PASS xeng_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  flat-timing (51 s)
   PASS  part-scan (2 s)
   PASS  top-scan (10 s)
   PASS  part-floorplan (3 s)
   PASS  top-floorplan (1 s)
   PASS  constraint-pairs (0 s)
   PASS  part-current (7 s)
   PASS  top-current (5 s)
   PASS  stream-compare (559 s)
   PASS  four-state (26 s)
   PASS  handoff (61 s)
   FAIL  handoff-check (80 s)
   signoff steps: 15 passed, 1 failed

The layouts are those of runs part-05 and top-07: the flow's final timing
of the top gave +0.389 ns setup and +0.085 ns hold with ``scan_en`` free,
as in run top-07, and 1,080 hold buffers. Lines of the top's sign-off run
are quoted below.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 88 s
   PASS  ir           2 of 2 items passed, 947 s
           note: static, with ideal supplies: VDD over its 68 pin shapes on TopMetal2; VSS over its 70 pin shapes on TopMetal2
   PASS  drc          3 of 3 items passed, 1046 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 1061 s
   PASS  goals        2 of 2 items passed, 0 s
   goals die_area_um2 pass 1.3677e+07 (at most 1.3685e+07)
   ir drop/VSS pass 0.30667 % (at most 1), 3.68 mV at clkbuf_11_5__f_clk (766.32, 586.289)

The figures of the two levels are compared below with the runs that had
signed them off before.

.. table:: Before and after

   ================================  ===============  ===============  ===============  ===============
   Figure                            part-signoff-02  signoff-01       top-signoff-02   signoff-01
                                                      partition                         top
   ================================  ===============  ===============  ===============  ===============
   layout                            part-04          part-05          top-05           top-07
   die (um)                          2178.72 x        2178.72 x        5231.52 x        5169.12 x
                                     1292.76          1292.76          2646.00          2646.00
   die area (um2)                    2,816,562        2,816,562        13,842,602       13,677,492
   routed utilization (plan)         53.6 %           53.6 %           49.0 %           53.1 %
   setup slack, slow (ns)            +1.011           +1.011           +0.053           +0.880
   hold slack, fast (ns)             +0.066           +0.066           +0.048           +0.072
   clock skew (ns)                   -                0.186            0.353            0.231
   static IR drop                    0.041 %          0.041 %          0.107 %,         0.307 %,
                                                                       every strap      edge pins
   power, workload (mW)              25.86            25.86            151.33           151.39
   hold buffers                      -                -                1,279            1,080
   DRC, LVS, antenna                 clean            clean            clean            clean
   checks passed                     29               29               30               30
   ================================  ===============  ===============  ===============  ===============

The top's routed utilization by the plan's measure (own cells and SRAMs
over the core outside the partitions and the keep-out) was read by the
floorplan check on the final DEF: 53.1 %, with 0.445 mm2 of cells and
0.603 mm2 of SRAMs in 1.972 mm2. The top's worst setup path is still
the tracker's, from ``u_ingress.track_shift[3]`` through the shifters into
``u_tracker.s3_power_low[31]``, as in top-05 (into ``s3_power_high[31]``
there). It moved from +0.053 ns to +0.880 ns because its capture
registers are no longer clocked ahead of its launch (run top-06,
section 3).

3. Failure
==========

``make handoff-check`` read the views back and passed on timing: every
mode and corner of both levels agreed within 20 ps with the layout
program on the same database, and the one partition figure that differed
by 45 ps was explained by the reference register of an output. Its pin
check failed on the top.

.. code-block:: text

   xeng_top  keep-out 529.20 um square at the northeast corner checked on Metal1, Metal2, Metal3, Metal4, Metal5
   xeng_top  FAIL  pin VDD is on east/west, not across
   xeng_top  FAIL  pin VSS is on east/west, not across
   hand-off check: FAIL

The integration notes of commit ``bea3118`` still gave the top's supply as
straps across the block, whereas the supply pins now stand on the west and
east edges (run ir-01), and the check read only the first edge that a row
names. The notes now give ``west and east``, and the check holds every pin
to exactly the edges that its row names (commit ``17e348e``). On this
run's views the corrected check passes at both levels, and a supply net
with pins on one edge only fails in its unit tests.

4. Hold buffers
===============

The new check ``make hold-buffers`` (commit ``4703696``) was run on this
run's databases after it ended. It traces each hold buffer to the pin
that drives its string. The largest groups are listed below. None of the
1,080 strings of the top, and none of the partition's, reaches a reset
pin. With a delay cell planted on ``u_part0/rst_n`` the check fails.

.. table:: Sources of the top's hold buffers, run signoff-01

   ===========================================  ========
   Source                                       Buffers
   ===========================================  ========
   tracker stage-3 registers                    317
   ``in_data`` ports                            256
   distributor chain FIFO entries               164
   logic gates                                  150
   merger output registers                      98
   autocorrelation queue and link               49
   scan ports, lockup latch, partition scan     16
   other registers and ports                    30
   ===========================================  ========

5. Not checked
==============

The kit's extra DRC rules were not run on the merged top in this run
(run drc-extra-01). The top's sign-off reports 30 of its 13,889
equivalence compare points as resting on 20,000 random cycles, not on a
proof (``u_tracker.s2_pow_high``). The hold buffer check and the
hand-off's bad-input cases were added after this run and are part of the
next one.
