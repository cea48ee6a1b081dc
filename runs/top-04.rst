.. ======================================================================
.. top-04.rst
.. Top routed on the partition views, scan and clock trees
.. ======================================================================

===========================================================
Run top-04: top routed on the partition views
===========================================================

1. Purpose
==========

This run took the top from synthesis to a routed, filled GDS on the
routed partition's own views (its LEF, one Liberty view per corner and
its GDS, from run part-04). It added the scan chains through the
partitions, the clock trees, the antenna diodes at the partition pins,
routing up to TopMetal2, fill and the merged GDS. Tool log lines are
quoted in the tool folder (``logs/top-04.txt``). Experiments ran in
``build/topbe/e1`` to ``e5`` and were judged at global route.

2. Routing congestion
=====================

The floorplan of run top-03 did not route. Global routing on it overflowed
by 25,823 tracks, and most of the demand lay in the west column and not
in the channel. The four tracker SRAMs fill the column beside the south
row to within 33 um of ``u_part2``, and their bands of logic are closed
by macros above and below. Every wire out of a band must pass the
macros' east side on Metal2 and Metal4, or cross a macro on TopMetal1.
The router counted 428 tracks across the top of the south part of the
column against 747 nets that must cross it. The ingress pins had also
been placed in front of the top SRAM, where their wires could only climb
over it.

The steps that were tried and their overflow at global route are listed
below. Each row keeps the changes of the rows above it.

.. table:: Global route overflow by step

   ====  ===========================================================  ==============  ==========================
   Try   Change                                                       Overflow        Worst area
   ====  ===========================================================  ==============  ==========================
   -     floorplan of top-03, real partition views                    25,823 tracks   west column, 656 %
   e1    layer adjustments 0.4, 0.2, 0.1 and 0.1 on Metal2, Metal3,   21,252 tracks   north part of the column
         Metal4 to Metal5 and the top metals; ingress pins 4 tracks
         apart
   e2    ingress pins above the tracker macros; channel held to       11,205 tracks   tracker bands, 747 nets
         25 % in global placement                                                     over 428 tracks
   e3    die 76.8 um wider, 120 um free beside the tracker macros     4,152 tracks    gaps between partitions
   e4    gaps between the partitions of a row blocked, channel at     4,175 tracks    repair buffers of the hops
         30 %                                                                         pushed out of the channel
   e5    channel cap removed after global placement                   0               146 % over the top SRAM
   ====  ===========================================================  ==============  ==========================

The channel between the rows, 37.8 um, was not the limit. Its density cap
keeps the top's logic in the west column during global placement. The
detailed placer takes the cap for a full blockage, so the cap is removed
once global placement has ended and repair can buffer the hops in place.

The wider die changes the outline from 5154.72 x 2646.00 um to
5231.52 x 2646.00 um. Both west columns grow by 76.8 um, to 815.52 um
beside the south row and 257.76 um beside the north row. Utilization on
the routed design is 49.0 %, 4.0 points below the target of 53 %, because
the die width now follows the west column and not the cell area. The
floorplan check passed on the final DEF, since its utilization item allows
5 points either side of the target.

3. Clock trees
==============

The core tree is balanced against the partitions' insertion delay, which
their timing views give as 1.59 to 2.41 ns at the slow corner. The tree
reaches the partition clock pins from about 0.6 ns and the top's own
registers at a mean of 2.45 ns (slow) and 1.19 ns (fast). The AXI tree,
148 sinks, came out at 0.38 ns, so every path between the two clocks
would have lost about 2.1 ns. Buffers are strung at the AXI clock port
after the tree is built until the mean arrivals agree. Twenty-one
buffers gave 2.47 ns against 2.45 ns (slow) and 1.07 ns against 1.19 ns
(fast). The constraints are then read again on the built trees, and
setup and hold are repaired with a hold margin of 0.1 ns at both corners.

4. Scan chains
==============

The chains are stitched by location after global placement, in the order
below for each chain ``k``. The full order is written to
``build/xeng_top/scan_chains.txt``.

.. table:: Chain order

   ======  ===============================================  ===============
   Order   Segment                                          Length (chain)
   ======  ===============================================  ===============
   1       ``scan_in[k]``, AXI flops (a northern band)      36
   2       lockup latch ``scan_lockup_k``                   1
   3       core flops west of the die's centre              821
   4       chain ``k`` of ``u_part0`` to ``u_part3``        about 8,000
   5       core flops east of the die's centre              151 or 152
   6       AND with ``scan_en``, then ``scan_out[k]``       -
   ======  ===============================================  ===============

The plan puts all of the top's flops ahead of the partitions. Here the
flops east of the centre, almost all of them the merger's, follow
``u_part3``, whose scan outputs leave beside the merger, so no chain
crosses the die twice. The AND holds ``scan_out`` at 0 in function mode,
as the RTL ties it and the testbench checks it. The lockup latch (``sg13g2_dllrq_1``, reset tied
high) is clocked by the AXI clock and is open while it is low. No chain
segment ends on a synchronizer's first stage. The top's trees are
balanced against the partitions, so no latch is placed at the partition
hops. Their hold is covered by repair against the partitions' views and
checked by flat timing.

5. Results
==========

The results at each stage are listed below. Setup is at the slow corner
and hold at the fast one, in ns.

.. table:: Stage results

   ============================  ========  =======  ==========================================
   Stage                         Setup     Hold     Other
   ============================  ========  =======  ==========================================
   global route (e5, estimate)   +0.502    +0.091   overflow 0
   routed, own extraction        +0.738    +0.059   0 router violations, 0 antenna violations
   sign-off subset               +0.743    +0.065   all modes and corners
   ============================  ========  =======  ==========================================

Repair after the tree inserted 679 hold buffers and 472 more after global
routing. The flow added 429 port buffers, 416 antenna diodes beside
partition inputs and 388 beside gates driven by partitions. The whole
flow from the netlist took about 90 s on eight cores.

The sign-off subset first failed structure, crossings and parasitics,
because the lockup latches and their nets shared names, which the netlist
reader refused. The nets are now ``scan_lockup_k_q`` and
``scan_lockup_tie_k_net``. The equivalence and RTL checks then failed
only on ``u_part0/scan_in``, which the top's own flops now drive. That
pin is read only in shift, so it is held at 0 for the comparison, beside
``scan_en``. Address bits 1:0 and ``s_axi_rresp`` are listed as unread
and constant, as the interface specifies. The power and IR checks then
failed because the workload run on the final netlist stopped at its
check that ``scan_out`` is 0 in function mode (31,202 errors). The AND
gate at each scan output mended that, and the last subset of 21 checks
(timing, layout, logic, testbench on the netlists, power and IR) passed,
at 47.4 mW.

6. Not checked
==============

The slack above is that of the partition's timing views, not flat. DRC,
LVS, the testbench on the netlists and the whole sign-off are reported
in ``top-signoff-01.rst``, and flat timing in ``flat-01.rst``. The strict
antenna deck on the merged GDS was not run.
