.. ======================================================================
.. top8-01.rst
.. First layout of the eight-cell top level
.. ======================================================================

=========================================
Run top8-01: eight-cell top level to GDS
=========================================

1. Purpose
==========

This run built the top level of the derivative (``make top-final
CELLS=8``, build folder ``build/xeng_top8``) on the views of the
eight-cell partition of run part8-01, layout B, at 4 threads. The top's
synthesis reads the partition's Liberty of each corner, written from the
SPEF of that corner in a session of its own.

2. Synthesis
============

The top's own logic depends on ``CELLS`` only through CAPMAX (the ``CAP8``
register's range and reset value, and ``INFO``). The counts below are
standard cells without the four partitions and the four tracker SRAMs.

.. table:: Synthesized top

   ==============================  ==============  ==============
   Item                            ``CELLS = 6``   ``CELLS = 8``
   ==============================  ==============  ==============
   standard cells                  16,082          16,142
   flops                           4,035           4,035
   cell area                       307,948 um2     308,812 um2
   ==============================  ==============  ==============

3. Outline
==========

The floorplan generator derives the top from the partition's LEF size and
the measured cell area, as for the released top (*Agate-XENG plan*,
section 9.4). Its report (``build/xeng_top8/floorplan.txt``) reads:

::

   die             5169.12 x 2744.28 um (width by area 5134.34, by west column 5169.09)
   channel           37.80 um
   keep-out         549.12 um square
   west column      772.32 um beside the south row, 194.88 um beside the north row
   tracker band     223.02 um
   utilization        50.5 % expected after routing

The core is two partitions of 1341.90 um and the 37.80 um channel high, 720
rows, and the die 2744.28 um. The keep-out is a fifth of that, 549.12 um on
the site grid. The width is set by the west column beside the south row, as
in the released top, so the die is 5169.12 um wide, 1.88 times its height,
and 14,185,513 um2.

4. Placed timing
================

Placement was judged at the slow corner with scan flops, clock gates, 5 %
derates and 0.3 ns setup uncertainty, on ideal clocks. The limit of 5 % of
the period is -0.481 ns. The flow's own SDC leaves ``scan_en`` and
``test_mode`` free, and on it the five worst paths run from the ``scan_en``
input through the partitions' scan multiplexers to ``scan_out`` and to
``u_part0``, which only shift mode, at 40 ns, can exercise. Each mode's
constraints were therefore also read on the placed database, with the
mode's case analysis, in a session of one corner.

.. table:: Placed setup, slow corner

   =============================  ==============  ==============
   Constraints                    ``xeng_top``    ``xeng_top8``
   =============================  ==============  ==============
   flow SDC, controls free        -0.557 ns       -0.507 ns
   flow SDC, next path after      -               +0.038 ns
   the ``scan_en`` paths
   func mode                      +0.276 ns       +0.301 ns
   shift mode                     +4.055 ns       +2.522 ns
   =============================  ==============  ==============

Both modes are within the limit. The ``scan_en`` paths of the flow SDC lie
26 ps outside it and are left to the sign-off's modes, as in the released
top.

5. Trees, routing and GDS
=========================

The trees, repair on the built trees, antenna diodes, global and detailed
routing, the routed repair, fill and the GDS merge ran as for the released
top. Global routing ended with 302 tracks of overflow on 158 gcell edges,
against 36 in release 1.2. The congestion report puts 180 of them in the
channel's first gcell row above the south partitions, at the pin groups on
both sides of the two row gaps (x 2200 to 2600 um and 2800 to 3150 um), and
42 on the vertical exit beside the tracker macros. The final report reads:

::

   Metal2    19.27 %   0 /  2 / 31
   Metal3    18.38 %   6 /  0 / 86
   Metal4    18.13 %   0 /  1 / 15
   Metal5    14.01 %   5 /  0 / 125
   TopMetal1 26.95 %   0 /  1 / 45
   Total     17.21 %  11 /  4 / 302

Detailed routing ended with no violation. The flow's final report of each
mode, one session a mode and corner on the SPEF of that corner, is listed
below.

.. table:: Final report of each mode (``build/xeng_top8/final_modes.rpt``)

   =====  ===============  ==========  ==========  ==================================
   Mode   Corner           Setup       Hold        Worst setup path
   =====  ===============  ==========  ==========  ==================================
   func   slow_1p08V_125C  +0.500 ns   +0.199 ns   tracker SRAM read to
                                                   ``power_q_high[16]``
   func   fast_1p32V_m40C  +3.453 ns   +0.072 ns   ``out_ready`` to the merger
   shift  slow_1p08V_125C  +2.255 ns   +0.199 ns   ``rst_n`` to ``u_auto_link``
   shift  fast_1p32V_m40C  +6.425 ns   +0.072 ns   the same
   =====  ===============  ==========  ==========  ==================================

The floorplan check of the final DEF gives 51.9 % utilization (cells 0.451
and SRAMs 0.603 mm2 in 2.029 mm2), the channel at 37.80 um and the row gaps
at 19.20 um, no cell and no Metal1 to Metal5 in the keep-out, every pin on
its side and 4,079 scan flops. The picture in
``doc/images/xeng_top8_routed.png`` is that of its rebuild with the channel
strap (run signoff8-03), which differs from this layout only in the
routing.

6. Not checked here
===================

The overflow was not worked on in this run. The sign-off is run
signoff8-01.
