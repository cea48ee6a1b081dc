.. ----------------------------------------------------------------------
.. top-02.rst
.. Top placement on an abstract of the placed partition
.. ----------------------------------------------------------------------

=======================================
Run top-02: top on the placed partition
=======================================

1. Setup
========

The partition's first placed database gave an interim abstract: a LEF from
``write_abstract_lef`` and a timing model per corner from
``write_timing_model`` at placement, with ideal clocks. The partition is
2205.6 x 1311.66 um, larger than the planned 1930 x 1130 um, so the top grew
with it. The synthesized top has 16,133 cells, 4035 of them registers.
Timing at the partition's pins rests on the interim model and is an estimate.

2. Outline
==========

The floorplan script derived the outline from the measured netlist. Each flop
is counted as its scan twin (0.368 mm2 of cells), with 15 % more for the clock
tree and repair, and the four tracker SRAMs (0.603 mm2) are added. The
derivation printed by the script is shown below.

::

   cell area         0.368 mm2 with scan flops, x 1.15 after tree and repair
   SRAM area         0.603 mm2
   die             5199.84 x 2683.80 um (width by area 5199.74, by west column 5165.25)
   channel           37.80 um
   keep-out         537.12 um square
   west column      730.08 um beside the south row, 164.64 um beside the north row
   tracker band     207.90 um

The floorplan check passed on the placed layout: utilization 52.5 %, keep-out
empty of cells and of Metal1 to Metal5, channels 37.80 and 38.40 um, 437
signal pins on their edges, 8 macros unturned and in their rows'
orientations, and 4035 of 4035 flops swapped for scan flops.

3. Failing paths
================

Six endpoints miss setup at the slow corner, all of them on paths that start
at ``test_mode``. They are listed below.

.. table:: Failing endpoints, slow corner

   =====================  ===============  ==============  ==========
   Endpoint               Required (ns)    Arrival (ns)    Slack (ns)
   =====================  ===============  ==============  ==========
   ``u_part3/rst_n``      3.41             4.63            -1.21
   ``u_part1/rst_n``      3.40             4.45            -1.05
   ``u_part2/rst_n``      3.38             4.15            -0.76
   ``u_part0/rst_n``      3.40             4.09            -0.69
   ``u_part3/test_mode``  3.74             4.16            -0.42
   ``u_part1/test_mode``  3.76             4.10            -0.34
   =====================  ===============  ==============  ==========

The functional constraints leave ``test_mode`` free in the flow, with an input
delay of a quarter period (2.40 ns). From the north edge it selects the reset
bypass of the core reset synchronizer, and the partition's model asks 5.90 ns
of setup at ``rst_n`` for its own reset tree. Across 4 mm no buffering
closes that. In function ``test_mode`` is held at 0, so these paths do not
exist at sign-off, and in shift the period is 40 ns. The same paths from the
synchronizer's register meet with 1.28 ns to spare.

No fix was made in the layout. Holding ``test_mode`` at 0 in the flow, while
``scan_en`` stays free for hold repair of the shift paths, would remove them.

4. Result
=========

The figures of the placed design are listed below, with and without the paths
from ``test_mode``.

.. table:: Placed top on the partition abstract

   ========================================  ====================
   Figure                                    Value
   ========================================  ====================
   die                                       5199.84 x 2683.80 um
   placed cells (1621 ties, 4589 repair)     21,452
   cell area, placed                         0.413 mm2
   utilization, placed                       52.5 %
   worst setup slack, slow                   -1.214 ns
   total negative slack, slow                -4.466 ns
   worst setup slack, not from test_mode     +0.15 ns
   worst hold slack, fast                    +0.053 ns
   flow time, floorplan to repair            45 s on 4 threads
   ========================================  ====================

The worst register path runs from ``u_ingress.track_shift[1]`` through the
tracker's variable shift to ``u_tracker.s3_power_high[31]`` (+0.15 ns, 40
cells, one NAND3 at 1.45 ns on a wide fanout). The worst input path runs from
``in_first`` into the requantizer's sequence counters, ``u_requant.seq[8][7]``
(+0.40 ns).

Of the named registers, 96.5 % of the ingress, 100 % of the tracker and
97.3 % of the distributor lie in the west column, and 68.4 % of the
requantizer. The distributor sits in the column's north part rather than at
the channel mouth. Clocks were ideal, and nothing was routed.
