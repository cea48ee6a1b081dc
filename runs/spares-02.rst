.. ======================================================================
.. spares-02.rst
.. Spare cell reach of the eight-cell top
.. ======================================================================

================================================
Run spares-02: spare cell reach of xeng_top8
================================================

1. Where the reach was set
==========================

The eight-cell top of run overflow8-01 before this change (attempt 1,
with the 22 groups of the released top) was read with ``make spare-cells
LEVEL=xeng_top CELLS=8``. Reach is the wire from a placed cell of a
region's modules to the nearest spare, on a 5 um grid round the macros
and the keep-out, as in run spares-01.

.. table:: Reach of the spares of xeng_top8 before the change, wire in um

   ===========  ======  ===========  ==============  =========
   Region       Groups  Any kind     Worst kind      p95, any
   ===========  ======  ===========  ==============  =========
   tracker      7       546          585 (NOR)       193
   requantizer  7       334          374 (NOR)       139
   registers    1       136          151 (buffer)    114
   distributor  4       562          591 (NOR)       201
   merger       3       224          252 (inverter)  179
   ===========  ======  ===========  ==============  =========

The 562 um is set by the strip between the top tracker SRAM and the north
column, at x 650 to 690 um and y 1360 to 1370 um, west of the channel:

.. code-block:: text

   cell                                region       x (um)  y (um)  wire  line
   u_distrib.part_idle[2]$_DFF_PP0_    distributor  670.3   1362.7  562   339
   u_distrib.chain_valid[1]$_DFF_PP0_  distributor  672.7   1370.2  557   347
   u_distrib.part_idle[3]$_DFF_PP0_    distributor  688.1   1366.5  548   345
   u_auto_queue.credits[0]$_DFF_PP0_   tracker      653.5   1362.7  546   337
   u_auto_queue.credits[1]$_DFF_PP0_   tracker      654.5   1366.5  543   341

The groups are placed by clusters of straight-line distance after the
first global placement. The nearest groups to this strip lie 340 um away
in a straight line, but south of the top tracker SRAM, so the wire runs
round it. In the released top, the distributor's first group lies at
x 460 um, y 1324 um, beside the same strip, and every cell outside the
channel lies within 313 um of wire from a spare of each kind.

2. Change
=========

``flow/xeng_top/config.mk`` adds a region of the eight-cell build only,
``SPARE_REGIONS_8``, named ``junction``, whose modules are the handshake
registers on the strip (``u_distrib.part_idle``, ``u_distrib.chain_valid``
and ``u_auto_queue.credits``), with one group of ten spares. The flow
appends it to ``SPARE_REGIONS`` when ``CELLS`` is 8. The report takes the
same regions with ``--cells``, and a cell now belongs to the region of its
longest matching prefix, so the junction's registers are counted there
and not in the distributor or the tracker. New unit tests check that the
region is left out of the six-cell build, that the report fails when the
region has no spares, and that the nested region takes its cells. The
last of them failed with the earlier first-match rule.

3. Result
=========

The derivative top was rebuilt from placement on (run overflow8-01's
layout). ``make spare-cells LEVEL=xeng_top CELLS=8`` passed:

.. code-block:: text

   region       groups  flip-flop  NAND  NOR  inverter  buffer  mux  total  stated  reach (um)
   tracker      7       14         14    14   14        7       7    70     70      225
   requantizer  7       14         14    14   14        7       7    70     70      217
   registers    1       2          2     2    2         1       1    10     10      95
   distributor  4       8          8     8    8         4       4    40     40      212
   merger       3       6          6     6    6         3       3    30     30      200
   junction     1       2          2     2    2         1       1    10     10      151
   all          23      46         46    46   46        23      23   230    230
   spare cells xeng_top: PASS

.. table:: Worst wire reach by region, um

   ===========  ====================  ====================  ====================
   Region       before, any / worst   after, any / worst    released top, any
                kind                  kind                  / worst kind
   ===========  ====================  ====================  ====================
   tracker      546 / 585             249 / 279             1454 / 1489 (channel)
   requantizer  334 / 374             224 / 256             246 / 256
   registers    136 / 151             131 / 151             144 / 165
   distributor  562 / 591             236 / 263             455 / 495
   merger       224 / 252             224 / 252             232 / 251
   junction     \-                    154 / 178             \-
   ===========  ====================  ====================  ====================

Every cell of the derivative top now lies within 279 um of wire from a
spare of each kind and within 249 um of one of any kind, which is below
the released top's 313 um outside the channel. The farthest cells are
the tracker's first power stage at the column's south end
(``u_tracker.s3_power_low[0]``, 249 um). The released top keeps its 22
groups, and its final DEF rebuilt at this commit is equal byte for byte
to the one before the change.

The extra group moved the derivative's placement. Its flow figures
before and after are given below.

.. table:: Flow figures of xeng_top8 before and after the spare group

   ==============================  ===============  ===============
   Figure                          attempt 1 alone  with junction
   ==============================  ===============  ===============
   setup, func, slow (ns)          +0.357           +0.369
   hold, func, fast (ns)           +0.035           +0.049
   global routing overflow         68               79
   detailed routing violations     0                0
   ==============================  ===============  ===============

4. Not checked
==============

No metal-only change was made with the new spares. The junction group's
flip-flops hang on ``core_clk`` like the other groups of the core clock.
