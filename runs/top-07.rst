.. ======================================================================
.. top-07.rst
.. Top with repair margin on every capacitance limit
.. ======================================================================

=====================================================
Run top-07: top with 15 % in hand on capacitance
=====================================================

1. Cause and fix
================

The whole sign-off of run top-06 (row top-signoff-03 of the run table) failed one item: a buffer
drove 316 fF at the slow corner against its limit of 300 fF. The flow's
repair had met the limit on its own extraction, and the sign-off command
raises the extracted capacitance by 12 % at the slow corner (its maximum
corner), so a net that the flow left just below the limit went over it.
The top's repair now keeps 15 % of every capacitance limit in hand
(``flow/xeng_top/config.mk``, commit ``1f0b28c``), more than the 12 % that
the sign-off adds. Floorplan, outline, netlist and partition views are
those of run top-06.

2. Method
=========

The layout of this run was first built in a development folder at commit
``1f0b28c``, which no longer exists. The clean ``make signoff`` runs
signoff-01, release-01 and release-02 rebuilt it from the same inputs, and
their routed DEF files are identical byte for byte (compared for
signoff-01 and release-02). The figures below are read from those runs:
the flow's own final timing (``final_timing.rpt``, its extraction, with
``scan_en`` free, so that shift paths are timed at the core period) and
the sign-off command's report of release-02.

3. Result
=========

.. code-block:: text

   worst slack max 0.389
   worst slack min 0.085
   capacitance/func/slow_1p08V_125C  0 pins over; worst u_tracker.s1_low[3]$_DFF_P_/Q 297.4 fF (at most 300)
   setup/func/slow_1p08V_125C        0.87958 ns (at least 0), u_ingress.track_shift[3]$_DFFE_PP0P_/Q to u_tracker.s3_power_low[31]$_DFF_P_/D

.. table:: Before and after

   ==================================  =============  =============
   Figure                              top-06         top-07
   ==================================  =============  =============
   die                                 5169.12 x      5169.12 x
                                       2646.00 um     2646.00 um
   routed utilization (plan)           52.8 %         53.1 %
   global routing overflow             964            1,282
   detailed routing violations         0              0
   setup slack, flow (ns)              +0.527         +0.389
   hold slack, flow (ns)               +0.046         +0.085
   setup slack, sign-off (ns)          +0.457         +0.880
   hold slack, sign-off (ns)           +0.036         +0.072
   worst capacitance, slow corner      316 fF of 300  297.4 fF of 300
   hold buffers                        821            1,080
   sign-off                            FAIL (1 item)  SIGNOFF PASS
   ==================================  =============  =============

Routed utilization rose by 0.3 points and the global routing overflow to
1,282, and detailed routing again ended with no violation. The flow's
setup slack now ends on the scan outputs (``scan_out[0]``, +0.39 ns with
``scan_en`` free); the sign-off, which holds ``scan_en`` in each mode,
reads +0.880 ns on the tracker's path.

4. Weakness
===========

The worst capacitance at the slow corner is 297.4 fF against 300 fF,
0.9 % below the limit, on the output of ``u_tracker.s1_low[3]``. The
repair's margin of 15 % is set against the flow's own extraction, to
whose wire capacitance the sign-off adds 12 %, so this net did not keep
the margin that the setting asks for. Why the repair left it there was
not traced. A change of the top's routing can move it over the limit;
the sign-off's electrical item is the check that would show it.
