.. ======================================================================
.. margins-01.rst
.. Repair margins from the sign-off's capacitance scaling
.. ======================================================================

=======================================================
Run margins-01: capacitance and slew margins of repair
=======================================================

1. Cause
========

In release 1.0.1 (run release-04) the worst capacitance item of the top's
sign-off report was 297.4 fF against 300 fF at the slow corner, on the
output of ``u_tracker.s1_low[3]``. The top repaired with a capacitance
margin of 15 % and no slew margin, and the partition with neither. The
sign-off raises the extracted wire capacitance by 12 % at the slow corner.

The net was traced through the release-04 databases, read again in the
layout program with the slow libraries and the flow's constraints.

.. table:: Net u_tracker.s1_low[3] through the flow (release-04)

   ==================================  ============  ===========  ==========
   Stage                               Wire (fF)     Pins (fF)    Total (fF)
   ==================================  ============  ===========  ==========
   global route, after repair          213           17           230
   routed, the flow's extraction       271           17           288
   sign-off, slow corner               -             -            297.4
   ==================================  ============  ===========  ==========

The loads and the cells were the same at both stages, so repair, hold
buffers and resizing did not grow the net. Its driver, a scan flop of
drive strength 1, stood in the ingress column at (48, 1487) um, and five
of its six loads stood 500 um to the south, across the top tracker SRAM.
The global route already took the net east to x = 345 um and back around
the crowded column, and the routed wire was 1,855 um long (1,216 um of it
on Metal5). At global routing the estimate of 230 fF was below the repair
target of 255 fF, so repair left the net alone, and the routed extraction
was 25 % above the estimate.

Over all 7,363 nets of the top above 20 fF, the routed extraction divided
by the global-route estimate had a median of 0.985, a 90th percentile of
1.197 and a 99th percentile of 1.589. The estimate is right on average,
and the tail is made of nets that the detailed router takes further round
crowded gcells than the global route did.

2. Fix
======

Both levels now repair with ``CAP_MARGIN`` and ``SLEW_MARGIN`` of 20 %
(commit ``75cefde``). A net repaired to 80 % of its limit stays below
90 % after the sign-off's scaling of 1.12, since 0.80 x 1.12 = 0.896. The
tail of routed growth is not covered by the margin alone. It shrinks with
the global routing overflow (run overflow-01), and the worst items are
read from each level's sign-off report, which the release run records.

3. Result
=========

A trial build of both levels with the new margins, on the release 1.0.1
netlists and constraints, was judged with ``signoff run --only
electrical,slack``. The worst items of the slow corner are quoted.

.. code-block:: text

   xeng_top  slew/func/slow_1p08V_125C         worst u_tracker.u_auto_high.u_macro/A_MEN 0.2763 ns (at most 0.5952)
   xeng_top  capacitance/func/slow_1p08V_125C  worst u_tracker.u_power_low.u_macro/A_DOUT[18] 38.65 fF (at most 64)
   xeng_part slew/func/slow_1p08V_125C         worst u_operands.g_buffer[0].u_sram.u_macro/A_ADDR[0] 0.3468 ns (at most 0.5952)
   xeng_part capacitance/func/slow_1p08V_125C  worst u_operands.g_buffer[1].u_sram.u_macro/A_DOUT[0] 38.94 fF (at most 64)

.. table:: Worst items of the sign-off report, share of the limit

   ============================  ===============  ===============
   Item                          release-04       trial, 20 %
   ============================  ===============  ===============
   top capacitance, slow         99.1 %           60.4 %
   top slew, slow                44.6 %           46.4 %
   partition capacitance, slow   78.7 %           60.8 %
   partition slew, slow          60.8 %           58.3 %
   top setup / hold (ns)         +0.880 / +0.072  +0.920 / +0.067
   partition setup / hold (ns)   +1.011 / +0.066  +1.125 / +0.050
   ============================  ===============  ===============

The worst items of both levels are now SRAM pins, whose limits (64 fF,
0.5952 ns) are the SRAM views' own. The figures of record are those of
the release run.

4. Not checked
==============

The trial was judged on the electrical and slack items only. Its
partition hold slack fell to +0.050 ns. The growth of single nets after
global routing is bounded here by measurement, not by construction.
