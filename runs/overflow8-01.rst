.. ======================================================================
.. overflow8-01.rst
.. Global routing overflow of the eight-cell top
.. ======================================================================

======================================================
Run overflow8-01: global routing overflow of xeng_top8
======================================================

1. Where it lay
===============

The layout of run signoff8-03 ended global routing with 231 tracks of
overflow, against 36 at the released top. Its congestion report after the
flow's repair was summed by region, with the regions of run overflow-01.
Overflow is counted in tracks over the adjusted capacity of a gcell edge
(7.2 um gcells).

.. table:: Overflow of the layout of signoff8-03 by region

   =====================================================  ========
   Region                                                 Overflow
   =====================================================  ========
   channel at the north row's gap (x 2200 to 2600 um)     115
   west column, south part (tracker exit)                 57
   channel at the south row's gap (x 2800 to 3150 um)     42
   channel elsewhere                                      11
   channel's west end                                     3
   west column, north part                                3
   =====================================================  ========

Three causes were named in advance: the channel pins that moved with the
taller partitions, the straps that now start at 38.9 um, and the order of
the pin groups against the hops. None of them fits the channel figures.
The overflow lay on horizontal edges of the channel's first full gcell
row (y 1353.6 to 1360.8 um) along its whole length, and was largest where
the hops cross at the row gaps. A global routing of the same placement
with the Metal5 share set to zero showed a Metal3 capacity of 10 tracks a
gcell there, against 17 to 18 in the rows above it.

2. Cause in the channel
=======================

``flow/xeng_top/routing_capacity.tcl`` takes 20 % of Metal3 and 10 % of
Metal5 for pin access outside the channel, the SRAMs and their halos. The
box beside the top tracker SRAM ended at the top of its halo, 1126.44 +
219.77 + 10 = 1356.21 um. In the released top that is 1303.29 um, below
the channel's lower edge at 1304.10 um. In the derivative, whose south
row is 49.14 um taller, the same edge lies at 1353.24 um, so the box
reached 2.97 um into the channel, and the router applied its share to the
whole gcell row that it touched, from the west column to the merger.

3. Attempts
===========

Each attempt was judged at global routing. Attempt 1 was kept. Attempts 2
and 3 address the tracker exit that attempt 1 leaves, and both were
dropped.

.. table:: Attempts at global routing of xeng_top8

   =======  ==================================================  ======  =======================
   Attempt  Change                                              Before  After
   =======  ==================================================  ======  =======================
   1        box beside the top tracker SRAM clipped at the      231     63 (all at the tracker
            channel's lower edge                                        exit but 1)
   2        placement density of at most 20 % in the exit       63      global routing failed,
            corridor (x 10.08 to 76.88 um, up to the channel)           overflow everywhere
   3a       distributor kept in the whole north column          63      93,423
   3b       distributor kept below the ingress pins, at half    63      28,910
            density
   3c       distributor kept above the ingress pins             63      9,928
   =======  ==================================================  ======  =======================

Attempt 1 changes only the model of the router's resources. The clipped
box is written in the script for any height of the rows, and the released
top's congestion report and final DEF are unchanged by it (a rebuild of
the six-cell top at this commit gave a final DEF equal byte for byte to
the one before the change).

After attempt 1, the overflow left lies on the exit of the west column's
south part, where the tracker bands meet the ingress column. The derivative's
placement put the distributor's chain FIFOs (``u_distrib``, 1,272 cells,
45,832 um2) into the corridor beside the tracker SRAMs (x below 86 um) and
the band between y = 600 and 1400 um, where the released top has them in
the north column between y = 1800 and 2450 um. Their wires and the
autocorrelation queue's link data then cross the top tracker SRAM on
TopMetal1, whose vertical edges there have a capacity of 1 to 8 tracks.
Attempt 2 limited the placement density in the corridor to push them out.
The utilization of the rest rose from 49.8 to 55.6 %, global placement
warned of overflow, and global routing failed. Attempt 3 held the
distributor in the north column with a placement region. The distributor
was split from the ingress column and its pins, and its wires crossed the
region, so overflow grew by orders of magnitude in every variant. The
region reports of attempts 2 and 3 were not kept, so only their totals
are given.

4. Result
=========

The layout of this run is that of attempt 1 with the spare group of run
spares-02. Global routing of the flow on it:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          1676683        288267           17.19%             3 /  4 / 79

.. table:: Overflow by region, before and after

   =====================================================  ===========  ===============  ===============
   Region                                                 signoff8-03  attempt 1 alone  this run
   =====================================================  ===========  ===============  ===============
   channel at the north row's gap                         115          0                0
   west column, south part (tracker exit)                 57           62               60
   channel at the south row's gap                         42           0                0
   channel elsewhere                                      11           0                0
   channel's west end                                     3            1                1
   west column, north part                                3            0                1
   total, report after the flow's repair                  231          63               62
   total, first global route (the figure of record)       \-           68               79
   =====================================================  ===========  ===============  ===============

The first global route of the flow gave 68 with attempt 1 alone and 79
with the spare group, all of it in the west column. Detailed routing
ended with no violation in both (``Number of violations = 0``).

5. Not done
===========

Global routing of the derivative top does not start at zero overflow.
The best figure is 68 (attempt 1 alone), and the figure of the signed-off
layout is 79, all of it at the tracker exit, whose cause is the
distributor's place given above. Pin order and spread on the partition's
channel edge were not changed, since the channel has no overflow left.
A fix of the tracker exit that was not tried is a corridor beside the
SRAM stack as wide as the released top's, which needs the west column
wider than the fixed outline allows, or the distributor's chain FIFOs
anchored to the north column before global placement by their own
start positions rather than by a region.
