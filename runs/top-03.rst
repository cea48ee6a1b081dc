.. ----------------------------------------------------------------------
.. top-03.rst
.. Top placement with test_mode held in the constraints
.. ----------------------------------------------------------------------

=============================================
Run top-03: test_mode held, fixed requantizer
=============================================

1. Cause and fix
================

In run top-02 every failing path started at ``test_mode`` and ran through
the reset synchronizers' bypass mux into ``u_part1/rst_n`` and
``u_part3/rst_n`` (-0.222 ns). These paths only carry the reset in
``shift``, where the clock is 40 ns. The func constraints now hold
``test_mode`` at 0 for the flow as well as for sign-off, while ``scan_en``
stays free so that shift paths still get hold repair. The RTL also carries
the requantizer and ingress fixes that the testbench called for.

The run used the same interim partition abstract as top-02 (a LEF and a
timing model per corner from the partition's placed database), so slack at
the partition pins is an estimate.

2. Result
=========

The worst paths after timing repair and detailed placement are listed
below, from the stage report.

::

   worst slack max 0.937
   worst slack min 0.055
   u_tracker.s3_power_high[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.87    7.93    0.94 (MET)
   u_part1/scan_en (xeng_part)             5.23    4.27    0.96 (MET)
   u_requant.gain_table[5][0]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)    8.95    7.91    1.04 (MET)

.. table:: Before and after

   ==========================  =========  =========
   Figure                      top-02     top-03
   ==========================  =========  =========
   worst setup, slow (ns)      -0.222     +0.937
   total negative setup (ns)   -0.262     0.000
   worst hold (ns)             +0.048     +0.055
   global placement overflow   0.098      0.096
   synthesized cells           16,150     16,159
   ==========================  =========  =========

The tracker's power update (shift by ``TRACK_SHIFT`` and a three-input
add) is now the worst register path. Not run: clock tree, routing and any
check beyond the floorplan check and the stage report.
