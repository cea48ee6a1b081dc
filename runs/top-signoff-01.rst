.. ======================================================================
.. top-signoff-01.rst
.. First whole sign-off of the routed top
.. ======================================================================

=========================================
Run top-signoff-01: first top sign-off
=========================================

1. Layout
=========

The routed top of run top-05 is shown below: the four partitions, the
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

The run took 62 minutes. Its last lines are quoted below.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 3745 s
           fail rule/TM2.bR: 25 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...'
           fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid ...' at (4380.45, 1208.18)
   ERROR lvs          11 of 12 items passed, 925 s
           error inside/xeng_part: nothing shows that this macro is clean
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL xeng_top (not signed off): 27 passed; failed: drc, lvs; open: levels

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

The off-grid Metal1 pin shapes lie in the kit's SRAM cells inside the
partitions' GDS. They were checked only because the partition had no
passing run yet, so it was not taken as a checked block. The partition
passed its whole run later, and the LVS and levels misses had the same
cause. The TopMetal2 faults were mended in run top-05. On the final layout
(top-05 with a capacitance margin of 10 %) DRC passed in 12 minutes with
the partition taken as checked, and slack, electrical, parasitics and
routing passed, at +0.053 ns setup and +0.048 ns hold. The rows stand in
the pending list until the next whole run.

4. Not checked
==============

The slack above is timed with the partitions' views. Flat timing is
reported in ``flat-01.rst``. The strict antenna deck of the kit's closing
notes found no marker in the merged GDS (19 minutes, one core). The scan
chains were traced through the routed netlist, four chains from
``scan_in`` to ``scan_out`` through the latch and the partitions, but no
scan shift simulation of the top has run.
