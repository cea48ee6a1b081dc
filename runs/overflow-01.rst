.. ======================================================================
.. overflow-01.rst
.. Global routing overflow at the top, its places and causes
.. ======================================================================

=====================================================
Run overflow-01: global routing overflow at the top
=====================================================

1. Where it lay
===============

Run top-07 (release 1.0.1) entered detailed routing with a global routing
overflow of 1,282, which detailed routing cleared. Its congestion report
was read by region. Overflow is counted in tracks over the adjusted
capacity of a gcell edge (7.2 um gcells).

.. table:: Overflow of run top-07 by region

   ====================================================  ==========  ========
   Region                                                Horizontal  Vertical
   ====================================================  ==========  ========
   west column, south part (over and beside the SRAMs)   117         380
   channel's west end, below ``u_part0``                 303         20
   channel at the north row's gap (x 2350 to 2500 um)    253         3
   channel at the south row's gap (x 2900 to 3050 um)    190         0
   channel's turn north at ``u_part1``, merger           16          0
   ====================================================  ==========  ========

At each row gap, about 150 wires cross the 37.8 um channel: the hops from
one partition's outputs at its east end to the next one's inputs at its
west end (about 100), the autocorrelation path to the merger and the
clock, reset, test and scan nets. The channel has about 180 Metal3 and
Metal5 tracks, and the global router reserved 20 % of Metal3 and 10 % of
Metal5 everywhere for pin access, so it saw about 150. Across the top of
the west column's south part, the nets between the ingress column (ingress,
distributor) and the tracker bands (tracker, requantizer, autocorrelation
queue) could only pass on TopMetal1 over the top SRAM, or up the corridor
beside the SRAMs and then west along the 10.8 um strip above the top SRAM
and the channel's west end, which also carries the distributor's chains to
``u_part2``.

2. Attempts
===========

Each attempt was judged at global routing in the flow, on the netlist of
its time, and kept. The netlist changed between them with the repair
margins (run margins-01), the window between the clocks (run window-01)
and the spare cells (run spares-01). Overflow in this design moves by
hundreds with small changes of the netlist, so each attempt is compared
with the figure just before it on the same netlist.

.. table:: Attempts at global routing

   =======  ================================================  ============  ========  ===========
   Attempt  Change                                            Netlist       Before    After
   =======  ================================================  ============  ========  ===========
   A        no pin-access share of Metal3 and Metal5 in       margins       358       245
            the channel and on the gcells of its edges
   B        no pin-access share of Metal3, Metal5 and         margins       245       72
            TopMetal1 over the tracker SRAMs
   C        the same in the SRAMs' rowless halos              window, CTS   1,885     1,083
   D        tracker SRAMs against the south row's halo, the   spares        2,149     47
            corridor beside them under the ingress column
   =======  ================================================  ============  ========  ===========

Attempts A to C correct the router's model. The share that the router
keeps for pin access belongs to rows of cells, and the channel holds only
repeaters at a low density, while the SRAMs and their halos hold no pin
below TopMetal1. The shares are now cut by region outside them
(``flow/xeng_top/routing_capacity.tcl``). Detailed routing ended with no
violation after each. Attempt D removes a cause. With the corridor on the
west side of the SRAM stack, the bands' wires go straight on north into the
ingress column, and the strip above the top SRAM no longer carries them
west. The column stays 772.32 um wide, so the outline is unchanged.

On the placement of attempt D, global routing alone (without the flow's
repair between its rounds) gave 270 with the release 1.0.1 shares and 11
with no share anywhere, which bounds what the shares can still explain.

3. Result
=========

The flow's global routing on the netlist with spares, margins and the
window, after attempt D:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          1616557        292121           18.07%             4 /  2 / 47

.. table:: Overflow after attempt D by region

   ====================================================  ========
   Region                                                Overflow
   ====================================================  ========
   west column, south part                               26
   channel at the north row's gap                        11
   channel's west end                                    7
   channel at the south row's gap                        2
   merger                                                1
   ====================================================  ========

Detailed routing ended with no violation. The figure of record is that of
the release run, in the run table and the README.

4. Not done
===========

Global routing does not start at zero overflow. The largest share left
lies in the west column's south part, on single gcells beside the SRAMs'
edges. Boxes snapped to the gcell grid, so that no gcell is cut twice,
gave 165 on the same placement and were not kept. Moving the partitions'
hop pins off the channel edge would take the hops out of the channel, but
the plan puts every partition pin on the channel-facing edge, and it was
not tried.
