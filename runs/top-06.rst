.. ======================================================================
.. top-06.rst
.. Top on an outline within the locked area
.. ======================================================================

=============================================
Run top-06: top outline within the area bound
=============================================

1. Cause and fix
================

The lock bounds the top's die at 13,685,000 um2, a die of about 5172 x
2646 um. Run top-05 used 5231.52 um (13,842,602 um2), because run top-04
had widened the west column by 76.8 um (step e3) to let the tracker bands'
wires out past the SRAMs, before its later steps had blocked the gaps
between the partitions and freed the channel. The tries below were made
from the same netlist and partition views in a scratch folder, each
judged at global routing. Each row keeps only the changes it names.

.. table:: Outline tries at global routing

   ======  ==================================================  ===========  ==========  ================================
   Try     Change against top-05                               Die width    Overflow    Tightest area
   ======  ==================================================  ===========  ==========  ================================
   a       all gaps 19.2 um, exit 60 um, area-derived width    5154.72 um   54,034      channel's turn to the merger,
                                                                                        698 %
   c       only the south row's gap 19.2 um, exit 60 um        5154.72 um   2,348       mouth of the channel, 153 %
   d       c, with the distributor held to the ingress column  5154.72 um   137,966     ingress column, 3666 %
   f       gaps of a row 19.2 um, 38.4 um to the keep-out,     5169.12 um   944         row gaps in the channel, 153 %
           exit 76.8 um
   ======  ==================================================  ===========  ==========  ================================

Try a shows that the 38.4 um between ``u_part1`` and the keep-out is where
the channel's wires turn north into the merger, so that gap stays. The gaps
between the two partitions of a row carry no cells and no pins (every
partition pin lies on its channel edge), so they were cut to 19.2 um, the
width that their placement blockage and the halos of 10 um need. Try c
also reached detailed routing, which ended with no violation, at a routed
utilization of 54.1 %. Try d put the distributor in the ingress column
beside the north row, which is too narrow for it beside the ingress and
requantizer, and pushed those into the second tracker band instead.

In try c, 355 nets cross the top edge of the column's south part, which
only the corridor beside the SRAMs (Metal2 and Metal4) and TopMetal1 over
them can carry. Among the nets of its most crowded gcells, the largest
named groups are the distributor's chain FIFOs, which the placer had put
into the second tracker band, and that band's own SRAM nets. Try f gives that corridor 76.8 um and
uses the area that the bound leaves, so the die is 5169.12 x 2646.00 um
(13,677,492 um2). Its routed utilization is 52.8 %.

The AXI clock delay string was sized at the slow corner up to top-05,
where its buffers and the core tree's long wires scale differently, so
the AXI registers were clocked 0.17 ns before the core's at the fast
corner, and hold repair delayed the paths between them. The string is now
sized at the fast corner. It then arrives 0.4 ns after the core's mean at
the slow corner, which costs nothing on paths that have several ns of
setup slack.

2. Result
=========

Run top-06 is try f, rebuilt by the flow with the top's supply pins at the
strap ends (run ir-01). Slacks are the flow's own, from its extraction, with
``scan_en`` free, so shift paths are timed at the core period.

.. table:: Before and after

   ==================================  =============  =============
   Figure                              top-05         top-06
   ==================================  =============  =============
   die                                 5231.52 um     5169.12 um
   die area                            13,842,602     13,677,492
   routed utilization                  49.2 %         52.8 %
   global routing overflow             0              964
   detailed routing violations         0              0
   setup slack (flow)                  +0.104         +0.527
   hold slack (flow)                   +0.048         +0.046
   AXI clock delay buffers             26             27
   hold buffers                        1,235          821
   ==================================  =============  =============

The hold buffers of top-06 sit on the input ports' paths into their first
registers (256 on ``in_data``, from the port's minimum delay of 0 at the
mean clock arrival), on the data and address inputs of the tracker SRAMs
(about 270, whose own hold time at the fast corner is 0.38 ns), on the scan
paths between neighbouring registers (about 200), and on about 110 paths
from the AXI registers into the core. None sits on a reset net. Of the
hold-buffered ends of try c, 494 end with 0.1 to 0.2 ns of hold slack at the
fast corner, as the repair margin of 0.1 ns asks, and about 60 with over
0.5 ns, where one register's input is shared by a path that needed the
delay and one that did not.

3. Setup at the top
===================

The worst path of top-05 (+0.053 ns at sign-off) ran from
``u_ingress.track_shift[3]`` through the tracker's shifters and its 32-bit
update into ``u_tracker.s3_power_high[31]``. It lost 0.3 ns to skew, its
capture register being clocked earlier than its launch, and 1.27 ns between
the register and the shifters, where a repaired and3 gate drove 135 fF at a
slew of 0.45 ns. In top-06 the same path starts the shifters 0.54 ns after
the register and keeps +0.84 ns (try f). The tree and repair, not the logic,
set this path, so it stays the one to watch when the top changes.

4. Not checked
==============

The whole sign-off of this layout failed one item, a buffer at 316 fF
against its limit of 300 fF at the slow corner, whose capacitance the
sign-off extraction raises by 12 %. Repair now keeps 15 % of each limit in
hand, and that layout is run top-07. The global routing overflow of try f
and top-06 is cleared by detailed routing, not by the floorplan.
