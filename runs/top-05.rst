.. ======================================================================
.. top-05.rst
.. Signal wires kept off TopMetal2
.. ======================================================================

=======================================
Run top-05: signals off TopMetal2
=======================================

1. Cause and fix
================

The kit's DRC deck in run top-signoff-01 found 25 spacing faults on
TopMetal2, all in or beside the channel and the west column:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 3745 s
           fail rule/TM2.bR: 25 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least
           one line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um'
           at (426.68, 1349.17) in xeng_top, (4623.02, 1335.00) in xeng_top, ...

Each marker pairs a signal wire on TopMetal2 with a 6 um supply strap
that it runs beside for more than 50 um at 4 um. The router holds the
LEF's spacing, which has no rule for wide lines on this layer, so its own
check was clean. Signals are now routed on Metal2 to TopMetal1, and
TopMetal2 carries only the supply straps. The rest of the flow is that of
run top-04.

2. Result
=========

Global routing had no overflow without TopMetal2. The results before and
after are listed below. Slacks are in ns, setup at the slow corner and
hold at the fast one.

.. table:: Before and after

   ==============================  ==========  ==========
   Figure                          top-04      top-05
   ==============================  ==========  ==========
   signal layers                   to TM2      to TM1
   setup at global route           +0.502      +0.272
   setup, own extraction           +0.738      +0.479
   hold, own extraction            +0.059      +0.057
   router violations               0           0
   antenna violations              0           0
   AXI clock delay buffers         21          24
   hold buffers                    1,151       1,279
   TM2.bR markers                  25          0
   ==============================  ==========  ==========

The sign-off subset on this layout and its flat timing are given in
``top-signoff-01.rst`` and ``flat-01.rst``.

3. Not checked
==============

A register on the autocorrelation path then drove 302 fF against its
limit of 300 fF, so repair now keeps a capacitance margin of 10 %. That
layout has setup +0.053 ns and hold +0.048 ns at sign-off. Flat timing was
not run again on it, and no whole sign-off has run on it.
