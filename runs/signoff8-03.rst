.. ======================================================================
.. signoff8-03.rst
.. Sign-off of both eight-cell levels after the run table rows
.. ======================================================================

=========================================================
Run signoff8-03: SIGNOFF PASS of xeng_part8 and xeng_top8
=========================================================

1. Purpose
==========

This run repeated the two sign-offs of run signoff8-02 on the same
databases, after the run table had taken the derivative's exception
figures and the top's power (commits ``ffd4c45`` and ``68f52f1``):
``signoff run signoff/xeng_part8.toml`` and then ``signoff run
signoff/xeng_top8.toml``, each at ``-j 8`` on ten cores, every check and
mode. It then ran ``make handoff-check`` and ``make handoff-check-negative``
of both builds with the read-back rule of section 4 of run signoff8-02.

2. Verdicts
===========

Both levels passed every check. The partition took 33 minutes and the top
21.

::

   SIGNOFF PASS xeng_part8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xeng_top8: 31 passed; not applicable: frozen, rebuilt, faults

The figures of the reports are listed below, in ns unless stated.

.. table:: Figures of run signoff8-03

   ==========================================  ====================  ====================
   Figure                                      xeng_part8            xeng_top8
   ==========================================  ====================  ====================
   setup, func, slow / typ / fast              +1.080 / +2.334 /     +0.645 / +2.814 /
                                               +2.923                +3.450
   setup, shift, slow / fast                   +4.872 / +7.792       +4.119 / +7.424
   hold, func, slow / typ / fast               +0.226 / +0.138 /     +0.213 / +0.132 /
                                               +0.067                +0.097
   hold, shift, fast                           +0.067                +0.097
   output hold, func, slow / fast              -                     +0.433 / +0.153
   workload, worst arrangement (cycles a       8.0, 8.0              8.0, 8.0
   beat)
   ``bench_cells``, ``bench_burst_channels``   8, 5                  8, 5
   synthesized cells                           28,011                16,142
   die area                                    2,923,624 um2         14,185,513 um2
   cell area, routed                           794,773 um2           448,316 um2
   power at the workload                       28.89 mW              164.61 mW
   static IR drop                              0.060 %               0.288 %
   worst capacitance of its limit, slow        77.1 % (SRAM output)  57.5 % (SRAM output)
   worst slew of its limit, slow               51.0 % (SRAM input)   48.3 % (SRAM input)
   clock skew                                  0.183                 0.336
   DRC violations                              0                     0 (main rules)
   lines, branches                             99.1 %, 98.5 %        99.4 %, 99.1 %
   mutants caught, all and control             29 of 30, 19 of 20    26 of 30, 19 of 20
   RTL equivalence by random cycles only       272 of 26,118 points  30 of 13,887 points
   ==========================================  ====================  ====================

3. Hand-off read-back
=====================

``make handoff-check CELLS=8`` passed, and so did the released build's
``make handoff-check`` with the same rule. The top's read-back reads:

::

   xeng_top  func  slow  setup +0.645 (flow +0.645,   same)  hold +0.213 (flow +0.141,  +73 ps)  explained
   xeng_top  func  fast  setup +3.436 (flow +3.436,   +0 ps)  hold +0.097 (flow +0.053,  +45 ps)  explained
   xeng_top  shift slow  setup +3.387 (flow +3.392,   -5 ps)  hold +0.214 (flow +0.141,  +73 ps)  explained
   xeng_top  shift fast  setup +7.223 (flow +7.224,   -2 ps)  hold +0.097 (flow +0.053,  +45 ps)  explained
   xeng_top read-back timing: PASS

The explained lines are the top's output hold, which the flow's session
takes from the reference register's early arrival (spread 297 ps slow and
125 ps fast). The sign-off reads the outputs at +0.433 and +0.153 ns and
the views at +0.376 and +0.150 ns. ``make handoff-check-negative`` of both
builds failed every bad view, as it must.

The top signed off here is the rebuild of run signoff8-01, section 4, with
the TopMetal2 strap inside the channel. Its picture is
``doc/images/xeng_top8_routed.png`` and the partition's
``doc/images/xeng_part8_routed.png``.

4. Open items
=============

No check of either level fails, so ``signoff/pending`` holds no row of
the derivative. The derivative's outline goals are not yet among its
limits. The project's own items left open are listed in the README.
