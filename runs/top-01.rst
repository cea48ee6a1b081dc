.. ----------------------------------------------------------------------
.. top-01.rst
.. First top placement on the planned partition outline
.. ----------------------------------------------------------------------

===============================
Run top-01: first top placement
===============================

1. Setup
========

The top RTL was synthesized with the partition as its Liberty cell and placed
through timing repair after detailed placement. No partition abstract existed
yet, so a stand-in LEF and Liberty of the planned outline (1930 x 1130 um,
pins on the north edge, TopMetal1 supply straps) was used. All figures rest on
that stand-in and are estimates.

2. Region closed to other cells
===============================

The first floorplan gave the ingress, tracker, requantizer and distributor a
placement region over the west column, and the merger one below the keep-out.
Global placement stopped at once, because the cells outside the region
needed 138 % of the rows left to them.

The placer treats every region as a fence, so the west column was closed to
the register file, the chain glue and every repair buffer. The west column
region was removed.
Its SRAMs and the ingress pins hold the tracker logic there without one. Only
the merger keeps a region, and the output ports get no buffers, because a port
buffer cannot join the region and would land away from the pins.

3. Region that held only registers
==================================

Synthesis writes a flat netlist in which only registers carry their module's
name. The merger region therefore held 1178 registers and none of their logic,
which the fence then pushed outside the region. The region script now groups
the unnamed logic into clusters joined by signal nets of 64 pins or fewer, and
a cluster joins the merger when every register that it touches is the
merger's. Wider nets (clock, reset, scan enable) are passed over, since they
would join every cluster into one.

The region contents before and after the change are listed below.

.. table:: Merger region

   ======================  =========  ========
   Version                 Registers  Logic
   ======================  =========  ========
   names only              1178       0
   clusters by nets        1178       193
   ======================  =========  ========

4. Keep-out rows
================

``cut_rows`` cuts rows around macros only, not around the keep-out's placement
blockage, so 120 rows still crossed the keep-out and their Metal1 rails would
have been drawn there. The row script now cuts every such row back to the
keep-out's west edge less the halo. The floorplan check then finds no Metal1
to Metal5 shape inside the keep-out.

5. Result
=========

The figures of the placed stand-in design are listed below.

.. table:: Placed top on the planned outline

   ==============================  ====================
   Figure                          Value
   ==============================  ====================
   die                             4748.16 x 2320.92 um
   channel between the rows        38.24 um
   keep-out                        464.64 um square
   utilization, placed             52.0 %
   worst setup slack, slow         +0.880 ns
   worst hold slack, fast          +0.061 ns
   ==============================  ====================

Clocks were ideal, and nothing was routed.
