.. ======================================================================
.. part-05.rst
.. Partition rebuilt from committed files
.. ======================================================================

========================================
Run part-05: partition rebuilt unchanged
========================================

1. Purpose
==========

The content stamps of the partition's stages changed with the tool layer
after run part-04 was built, and the port-buffer script of both levels
became one shared file, so ``make part-final part-abstract`` redid the
partition from its floorplan. This run checks that the rebuild gives the
layout that run part-signoff-02 signed off.

2. Result
=========

The rebuild took 2 minutes on four cores. Its files were compared with
those of run part-04, as listed below.

.. table:: Rebuilt files against run part-04

   ==================================  ==========================================
   File                                Comparison
   ==================================  ==========================================
   ``final.def``                       identical
   ``final.v``                         identical
   ``xeng_part.lef``                   identical
   ``xeng_part_fast_1p32V_m40C.lib``   identical
   ``final.gds``                       same size, differs in 2,784 bytes, all in
                                       the date fields of the library and
                                       structure headers
   ==================================  ==========================================

The flow's own final timing is unchanged (setup +1.001 ns slow, hold
+0.081 ns fast).

3. Not checked
==============

The sign-off command ties a partition's pass to the exact GDS, so the
rebuilt GDS needs a sign-off run of its own before the top can use it.
That run is part of ``make signoff``.
