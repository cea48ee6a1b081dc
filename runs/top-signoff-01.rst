.. ======================================================================
.. top-signoff-01.rst
.. First whole sign-off of the routed top
.. ======================================================================

=========================================
Run top-signoff-01: first top sign-off
=========================================

1. Layout
=========

The routed top of run top-04 is shown below: the four partitions, the
tracker SRAMs in the west column, the merger below the keep-out at the
northeast corner, and the channel between the rows. The partitions and
SRAMs are drawn as their abstracts.

.. image:: top-signoff-01.png

The run read ``build/xeng_top/final.def`` and ``final.gds`` (merged with
the partition's and the SRAMs' GDS) on eight cores, and wrote its figures
to the run table of the sign-off command (``--record``). The kit's extra
DRC rules were left out at this level, as at a release, and each
partition runs them on its own GDS.

2. Result
=========

RESULT_LINES

The figures of the run are listed below.

.. table:: Sign-off figures

   ===============================  ==================
   Figure                           Value
   ===============================  ==================
   setup slack, all modes (ns)      +0.743
   hold slack, all modes (ns)       +0.065
   power, workload (mW)             47.4
   die area (mm2)                   13.84
   standard-cell area (mm2)         0.438
   signal wire length (m)           1.92
   ===============================  ==================

3. Misses
=========

MISSES

4. Not checked
==============

The slack above is timed with the partitions' views. Flat timing is
reported in ``flat-01.rst``. The strict antenna deck of the kit's closing
notes found no marker in the merged GDS (19 minutes, one core). The scan
chains were traced through the routed netlist, four chains from
``scan_in`` to ``scan_out`` through the latch and the partitions, but no
scan shift simulation of the top has run.
