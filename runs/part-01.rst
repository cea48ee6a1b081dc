.. ======================================================================
.. part-01.rst
.. Flow bring-up on a stand-in partition
.. ======================================================================

===========================
Run part-01: flow bring-up
===========================

1. Purpose
==========

The partition flow was brought up before the partition RTL existed, on a
stand-in with the ports of the interface specification (section 9), the
two sample buffers, the two accumulate banks, two clock gates and about
3,000 registers. Its numbers say nothing about the design. The run fixed
three faults of the scripts, which are described below. Tool log lines
are quoted in the tool folder (``logs/part-01.txt``).

2. Faults and fixes
===================

The pin and macro hooks stopped at the floorplan, because the flow
sources a hook inside a procedure, where the hook's own procedures do not
see its variables as globals. The procedures now take the die and core
edges as arguments.

The supply check after global placement failed on both nets, with 8,367
parts of VDD cut off. Cells are not yet on rows at that stage, so their
pins do not touch the rails. The check now judges the grid and the macro
pins alone (the floorplanning form of the grid check), and every supply
pin of every instance is checked for a net of its kind.

The equivalence check ended without an answer, since the stand-in has
registers without reset and no reset was named. The job now applies
``rst_n`` low for three clock cycles.

3. Results
==========

The figures of the stand-in are listed below.

.. table:: Stand-in figures

   ==================================  ==================
   Item                                Value
   ==================================  ==================
   cells, synthesized                  14,117
   registers                           2,959
   die                                 1954.56 x 1033.20 um
   worst setup slack, slow, placed     +0.842 ns
   worst hold slack, fast, placed      +0.055 ns
   ==================================  ==================

4. Not checked
==============

The equivalence of the stand-in was not run again after the reset was
named, because the first RTL arrived. The area in the table of runs is
that of global placement.
