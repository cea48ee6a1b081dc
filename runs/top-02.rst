.. ----------------------------------------------------------------------
.. top-02.rst
.. Top placement on an abstract of the placed partition
.. ----------------------------------------------------------------------

=======================================
Run top-02: top on the placed partition
=======================================

1. Setup
========

The partition's placed database gave an interim abstract: a LEF from
``write_abstract_lef`` and a timing model per corner from
``write_timing_model`` at placement, with ideal clocks. It was made twice, as
the partition moved from its first RTL (2205.6 x 1311.66 um) to the current
one (2178.72 x 1292.76 um). Both are larger than the planned 1930 x 1130 um,
so the top grew with them. Timing at the partition's pins rests on these
models and is an estimate.

2. Outline
==========

The floorplan script derived the outline from the current netlist (16,150
cells, 4035 of them registers). Each flop is counted as its scan twin, with
15 % more for the clock tree and repair, and the four tracker SRAMs are
added. The derivation printed by the script is shown below.

::

   cell area         0.368 mm2 with scan flops, x 1.15 after tree and repair
   SRAM area         0.603 mm2
   die             5155.20 x 2646.00 um (width by area 5154.90, by west column 5111.49)
   channel           37.80 um
   keep-out         529.44 um square
   west column      739.20 um beside the south row, 181.44 um beside the north row
   tracker band     196.56 um

The floorplan check passed on the placed layout: utilization 52.4 %, keep-out
empty of cells and of Metal1 to Metal5, channels of 37.80 and 38.40 um, 437
signal pins on their edges, 8 macros unturned and in their rows'
orientations, and 4035 of 4035 flops swapped for scan flops.

3. Failing paths
================

Every failing endpoint lies on a path that starts at ``test_mode``. The worst
ones of both abstracts are listed below.

.. table:: Failing endpoints, slow corner

   =======================  ==========  ============
   Endpoint                 First (ns)  Current (ns)
   =======================  ==========  ============
   ``u_part3/rst_n``        -1.21       -0.22
   ``u_part1/rst_n``        -1.05       -0.04
   ``u_part2/rst_n``        -0.76       +0.45
   ``u_part0/rst_n``        -0.69       +0.24
   ``u_part3/test_mode``    -0.42       +0.35
   ``u_part1/test_mode``    -0.34       +0.37
   =======================  ==========  ============

The functional constraints leave ``test_mode`` free in the flow, with an input
delay of a quarter period (2.40 ns). From the north edge it selects the reset
bypass of the core reset synchronizer, which drives ``rst_n`` of all four
partitions, and the partition's model asks 5.90 ns of setup at ``rst_n`` (5.0
ns in the current one) for its own reset tree. Across 4 mm of die no
buffering closes the first case. In function ``test_mode`` is held at 0, so
these paths do not exist at sign-off, and in shift the period is 40 ns. The
same paths from the synchronizer's register meet with 2.67 ns to spare.

No fix was made in the layout. Holding ``test_mode`` at 0 in the flow, while
``scan_en`` stays free for hold repair of the shift paths, would remove them.

4. Result
=========

The figures of both placements are listed below.

.. table:: Placed top on the partition abstract

   ========================================  ====================  ====================
   Figure                                    First abstract        Current abstract
   ========================================  ====================  ====================
   die                                       5199.84 x 2683.80 um  5155.20 x 2646.00 um
   placed cells                              21,452                21,516
   cell area, placed                         0.413 mm2             0.412 mm2
   utilization, placed                       52.5 %                52.4 %
   worst setup slack, slow                   -1.214 ns             -0.222 ns
   total negative slack, slow                -4.466 ns             -0.262 ns
   worst setup slack, not from test_mode     +0.15 ns              +0.57 ns
   worst hold slack, fast                    +0.053 ns             +0.048 ns
   flow time, floorplan to repair            45 s                  44 s
   ========================================  ====================  ====================

The placed cells include 1622 tie cells and about 5,700 buffers and remapped
gates of the repair. The flow ran on 4 threads, and the merger region took
14 s of it.

In the current placement the worst register path runs from
``u_ingress.position[3]`` to ``u_requant.beat_gain[1]`` (+0.57 ns), with
about 1.5 ns of inverter pairs on the wire from the ingress to the
requantizer. The worst input path ends at ``u_ingress.position[7]``
(+0.75 ns).

Of the named registers of the first placement, 96.5 % of the ingress, 100 %
of the tracker and 97.3 % of the distributor lie in the west column, and
68.4 % of the requantizer. The distributor sits in the column's north part
rather than at the channel mouth. Clocks were ideal, and nothing was routed.
