.. ======================================================================
.. signoff8-02.rst
.. Whole rebuild and sign-off of the derivative, make signoff8
.. ======================================================================

==============================================================
Run signoff8-02: ``make signoff8`` on the derivative's layouts
==============================================================

1. Purpose
==========

This run was ``make signoff8`` at commit ``a4c5366``, with the derivative's
testbench and cases, the top rebuilt with the channel strap of run
signoff8-01, and the run table's first rows of ``xeng_part8`` and
``xeng_top8``. It ran the 30 steps of ``scripts/run_signoff.sh`` with
``CELLS=8``, in 106 minutes, the sign-off at ``-j 10``. The layouts were up
to date, so the layout steps rebuilt nothing.

2. Steps
========

27 of the 30 steps passed. The failing steps, by class, are listed below.

.. table:: Failing steps

   ================  ===========  ==================================================================
   Step              Class        Cause
   ================  ===========  ==================================================================
   part-signoff      run table    ``record``: the rows lacked the figures ``exceptions``,
                                  ``excepted_endpoints`` and ``max_delays_ns``, which the record
                                  runs had not selected
   top-signoff       run table,   ``record``: power 164.61 mW against the row's 156.91 mW, which
                     levels       counted the partition at the power of the release 1.2 bench;
                                  ``levels``: the partition's report said FAIL
   handoff-check     hand-off     the top's output hold: read-back +0.150 ns against the flow's
                                  +0.053 ns at the fast corner, which the rule explained only where
                                  the read-back's own worst path ends at an output
   ================  ===========  ==================================================================

Every other check of both sign-offs passed. The verdict lines were:

::

   SIGNOFF FAIL xeng_part8 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL xeng_top8 (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults
     fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns
     fail power_mw: 164.61, recorded as 156.91 (within 3.14)

3. Own checks
=============

The project's checks on the signed-off databases gave the results below.

.. table:: Own checks of run signoff8-02

   ====================================  ==========================================================
   Step                                  Result
   ====================================  ==========================================================
   flat-timing                           func +0.645 ns setup (slow), +0.067 ns hold (fast); shift
                                         +1.806 ns and +0.067 ns; 32 multiply cells counted
   part-equivalence                      routed partition netlist proven equal to the RTL
   part-scan, top-scan                   4 chains, 1,029 bits; 4 chains of 9,280 to 9,285 flops;
                                         none wrong; 8 and 32 multiply cells counted
   part-floorplan, top-floorplan         53.4 % and 50.1 % placed; channel 37.80 um; keep-out clear
   part-current, top-current             worst 0.257 and 0.352 of the kit's limits
   part-hold, top-hold                   421 and 1,006 hold buffers, none on a reset net
   part-spares, top-spares               320 and 220 spares in 5 regions each, within 235 and 562 um
                                         of wire
   top-antenna                           strict deck on the merged top: no gate over a ratio of 220
   stream-compare                        100,096 words identical over 20 runs, IHP against sky130
   four-state                            no control output unknown after reset, RTL and netlist
   seq-wrap, seq-wrap-mutant             the RTL passes sequence number 129 in every slot, and the
                                         copy with the partition's survivor (103 in this draw) fails
   handoff, handoff-negative             views written; every bad view fails its check
   clock-window                          trailing +0.728, leading +0.704 ns at the fast corner,
                                         +1.889 and +1.847 ns at the slow one (at least 0.5)
   ====================================  ==========================================================

The floorplan steps read the placed DEFs. On the final DEFs the check gives
53.0 % and 51.8 %.

4. Fixes
========

The three figures were written into the run table by
``signoff run ... --record --only exceptions,sdc``, and the top's power by
``--only power`` after the partition's run of this sign-off. The read-back's
rule now explains an output difference within the reference register's
spread whichever side's worst path ends at the output. The sign-off of the
views themselves agrees: its worst output hold at the fast corner is
+0.153 ns, against +0.150 ns from the views. Run signoff8-03 repeats both
sign-offs and the read-back.
