.. ======================================================================
.. part8-01.rst
.. First layouts and outline of the eight-cell partition
.. ======================================================================

==============================================
Run part8-01: eight-cell partition to GDS
==============================================

1. Purpose
==========

This run built the partition with ``CELLS = 8`` (``make part-final
part-abstract CELLS=8``, build folder ``build/xeng_part8``) from the
released RTL with only the build define changed, and derived its outline
from measured areas. It ran twice: layout A took the growth of the cell
area that the released partition measured, and layout B, in use, the
growth that layout A measured. Both ran at 4 threads.

2. Synthesis
============

The counts below are those of the synthesis reports (standard cells
without the four SRAMs) of both builds, from the same script and RTL.

.. table:: Synthesized partition

   ==============================  ==============  ==============
   Item                            ``CELLS = 6``   ``CELLS = 8``
   ==============================  ==============  ==============
   standard cells                  26,179          28,011
   flops                           7,997           8,275
   cell area                       565,180 um2     594,610 um2
   synthesis estimate of slack     +0.19 ns        +0.18 ns
   multiply cells in the netlist   6               8
   ==============================  ==============  ==============

The six-cell netlist written by this build is byte-equal to the one of
release 1.2 (run release-07). The two cells more add 1,832 cells, 278 of
them flops, and 29,430 um2.

3. Outline
==========

The partition keeps the plan's floorplan: both macro rows, the pin edge to
the north and the data flow from the sample buffers through the operand
registers and cells to the banks. Only the logic band grows, so the core
keeps the released width of 2158.56 um, and the height follows from the
area at 53 % utilization. The floorplan generator takes the growth of the
cell area from the scan netlist to routing (clock tree, repair, hold and
spare cells) as an option.

The released partition's routed DEF (release-07) holds 762,999 um2 of
cells against 565,180 + 116,078 um2 synthesized with scan twins, a growth
of 14.5 %. Layout A took that figure. Its routed DEF holds 791,946 um2
against 594,610 + 120,113 um2, a growth of 13.0 %, and layout B took that.

.. table:: Outline derivation of layout B (``build/xeng_part8/floorplan.txt``)

   ==========================================  =====================
   Item                                        Value
   ==========================================  =====================
   standard cells, synthesized                 594,610 um2
   scan twins of 8,275 flops, added            120,113 um2
   clock tree, repair and spares (13.0 %)      77,299 um2
   macros (two buffers, two banks)             714,696 um2
   core at 53 % utilization                    2,842,864 um2
   core width, kept                            2158.56 um
   core height, 349 rows                       1319.22 um
   logic band between the macro rows           775.07 um
   die, with 10.08 and 11.34 um margins        2178.72 x 1341.90 um
   die area                                    2,923,624 um2
   ==========================================  =====================

The band is 49.14 um higher than the released 725.93 um. The plan's review
expected about 33 um from the 10 % allowance of the first derivation.

.. table:: Both layouts

   ====================================  ==============  ==============
   Item                                  Layout A        Layout B
   ====================================  ==============  ==============
   growth taken                          14.5 %          13.0 %
   core height                           1326.78 um      1319.22 um
   routed cell area                      791,946 um2     794,773 um2
   utilization, routed (floorplan        52.6 %          53.0 %
   check of the final DEF)
   placed setup, slow, flow SDC          +1.170 ns       +1.177 ns
   routed setup, func, slow              +0.435 ns       +1.079 ns
   routed hold, func, fast               +0.074 ns       +0.067 ns
   global route overflow, last pass      2               2
   detailed route violations             0               0
   ====================================  ==============  ==============

Layout A's worst routed path ran from the forwarded sample register
``smp_out_data[13]`` to its port through a 1.35 ns hold gate that repair had
placed for the port's zero minimum budget. Layout B has no such string on
that path, and its worst setup path is the bank read again, as in the
released partition (+1.100 ns).

4. Placed timing
================

Placement was judged with scan flops, clock gates, 5 % derates and 0.3 ns
setup uncertainty, on ideal clocks and placement estimates. The limit of
5 % of the period is -0.481 ns.

.. table:: Placed timing, layout B

   ==============================  ==========  ==========
   Item                            Slow        Fast
   ==============================  ==========  ==========
   worst setup slack               +1.177 ns   +2.773 ns
   total negative setup slack      0.000       0.000
   worst hold slack                +0.103 ns   +0.053 ns
   ==============================  ==========  ==========

The worst setup paths are the accumulate banks' reads (``g_bank[0].u_bank``
macro to ``rd_q[0]``). Operand selection into the eight cells, the named
risk, was timed separately on the placed database with every input pin of
the ``g_cell`` instances as endpoint: the worst path runs from the
sequencer's ``step[0]`` through the operand select to
``g_cell[6].u_cell.b_im[2]`` with +2.425 ns, and the worst path into the
operand registers (``rotated_stored`` scan enables) has +2.446 ns. No
placement or floorplan fix was needed.

5. Routed and views
===================

Layout B went on through the scan chains (4 chains), the clock tree,
routing, fill, the GDS, one SPEF a corner from the final DEF, and the
partition's timing views, one session a corner, each on the SPEF of its
own corner. The flow's final report of each mode is listed below
(``build/xeng_part8/final_modes.rpt``).

.. table:: Final report of each mode, layout B

   =====  ===============  ==========  ==========
   Mode   Corner           Setup       Hold
   =====  ===============  ==========  ==========
   func   slow_1p08V_125C  +1.079 ns   +0.226 ns
   func   fast_1p32V_m40C  +2.867 ns   +0.067 ns
   shift  slow_1p08V_125C  +4.871 ns   +0.226 ns
   shift  fast_1p32V_m40C  +7.792 ns   +0.067 ns
   =====  ===============  ==========  ==========

The picture of the routed partition is
``doc/images/xeng_part8_routed.png``.

6. Not checked
==============

The sign-off of this layout is run signoff8-01. The partition's outline is
not yet bound by a limit: the derivative's outline goals follow from this
run's areas.
