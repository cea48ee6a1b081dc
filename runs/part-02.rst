.. ======================================================================
.. part-02.rst
.. First synthesis and placement of the partition RTL
.. ======================================================================

=====================================
Run part-02: first partition layout
=====================================

1. Purpose
==========

This run took the first partition RTL with ``CELLS = 6`` through
synthesis, floorplan, scan swap, power grid, timing-driven global
placement, timing repair and detailed placement, and proved the placed
netlist equal to the RTL. It sets the outline and gives the cell count
from which ``CELLS`` is chosen. Tool log lines are quoted in the tool
folder (``logs/part-02.txt``).

2. Synthesis
============

Synthesis at 9.615 ns gave the counts below. Areas are the LEF areas of
the cells, without the four SRAMs.

.. table:: Synthesized cells

   ==============================  ========  ===========
   Group                           Cells     Area (um2)
   ==============================  ========  ===========
   all standard cells              26,179    565,180
   without buffers and ties        24,505    549,956
   flops                           7,997     391,783
   clock gates                     150       4,627
   ==============================  ========  ===========

The count is 54 % over the plan's estimate of 17,000 cells, and flops
hold 69 % of the area. The same RTL synthesized with ``CELLS = 8`` by the
same script gave 28,011 standard cells (594,398 um2), so six cells come
nearer the estimate and were chosen. The multiply cells are not what
makes the partition large: the export stage's storage and the
double-buffered operand registers are flops.

3. Outline
==========

The floorplan script derives the outline from the synthesized netlist,
as listed below.

.. table:: Outline derivation

   ==========================================  ===================
   Item                                        Value
   ==========================================  ===================
   standard cells, synthesized                 565,180 um2
   scan twins of 7,997 flops, added            116,078 um2
   clock tree and repair (10 %)                56,518 um2
   macros (two buffers, two banks)             714,696 um2
   core at 53 % utilization                    2,740,513 um2
   core                                        2158.56 x 1270.08 um
   die                                         2178.72 x 1292.76 um
   aspect                                      1.70
   logic band between the macro rows           725.93 um
   ==========================================  ===================

The die is 2.82 mm2 against the plan's example of 2.18 mm2. The top
level's outline must grow by the same share.

4. Placement
============

The placed slacks are listed below, with scan flops, clock gates, 5 %
derates and 0.3 ns setup uncertainty, and ideal clocks.

.. table:: Placed timing

   ==============================  ==========  ==========
   Item                            Slow        Fast
   ==============================  ==========  ==========
   worst setup slack               +0.912 ns   +2.652 ns
   total negative setup slack      0.000       0.000
   worst hold slack                +0.132 ns   +0.049 ns
   ==============================  ==========  ==========

The worst setup path is the accumulate bank's read, from the macro's
clock pin to its capture flop (``g_bank[1].u_bank.rd_q[1]``), as the
plan foresees for the 7.41 ns clock-to-output. Next come the forwarded
sample outputs (``smp_out_data[20]``, +1.123 ns), whose flops also serve
as input registers and so stand between the west and east pin groups.
The accumulate loop (``a2_base_sel`` to ``res_q``) is not among the 20
worst paths. The flow took about 30 s from netlist to detailed
placement, and the equivalence check of the placed netlist 8 s.

5. Findings and fixes
=====================

The committed partition SDC names the port ``smp_out_dest``, which the
interface specification (section 9) and the RTL no longer have, so the
CI flow fails on a constraint that matches nothing. The run used a copy
without that name. The constraints must drop it.

The equivalence check found that the reset synchronizer's test bypass is
built of gates that may pulse where the RTL's selection cannot, so it
gave no answer with ``test_mode`` free. The check now holds ``test_mode``
at 0 with ``scan_en``, as in the functional mode, and proves the placed
netlist equal to the RTL.

A deliberately broken copy of the global placement database, with one
bank turned by 90 degrees and one SRAM supply pin off its net, made the
CI checks fail on the macro and on the supply pin.

6. Not checked
==============

Clock tree, routing, DRC and IR drop were not run. Slacks rest on
placement parasitics and ideal clocks. The scan chains are not stitched.
