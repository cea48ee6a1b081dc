.. ======================================================================
.. part-03.rst
.. First routed partition, scan chains to GDS
.. ======================================================================

=====================================
Run part-03: first routed partition
=====================================

1. Purpose
==========

This run took the netlist of part-02 (``CELLS = 8``, 26,179 cells) from
the floorplan to a routed, filled GDS with its abstracts. It added the
scan stitching, the clock tree, global and detailed routing and the
timing views, and was judged by the timing, layout and logic checks of
the sign-off command. Tool log lines are quoted in the tool folder
(``logs/part-03.txt``).

2. Settings
===========

The settings added in this run are listed below by stage.

.. table:: Settings by stage

   ==================  ==========================================================
   Stage               Setting
   ==================  ==========================================================
   global placement    four scan chains stitched by location in its hook
   clock tree          cluster size 8, skew bound 0.15 ns
   after the tree      constraints read again on the built tree, then repair
                       with a hold margin of 0.1 ns at both corners
   global route        signal layers Metal2 to TopMetal1, TopMetal1 at 0.15
   detailed route      antenna repair by diodes, five rounds at most
   fill                ``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells
   abstracts           one session for each corner, from the functional SDC
                       without ``set_driving_cell``
   ==================  ==========================================================

The chains split the placed flops into four horizontal bands of equal
count, chain 0 in the northern band. Each chain runs west to east through
its band in 20 um columns that alternate down and up, so it starts near
``scan_in`` at the west pin group and ends near ``scan_out`` at the east
group. The lengths are 1,999, 1,999, 1,999 and 2,000 flops. The only
synchronizer of the partition is the reset synchronizer, and no chain ends
on its first stage. Every flop is on ``core_clk`` and the shift paths are
timed and repaired like the others, so no lockup latch is used.

3. Results
==========

Global routing had no overflow after its third extra round, and the
tightest area was at 85 % of what detailed routing can fill. Detailed
routing ended with no violation and no antenna fault. The whole flow from
the netlist took about 80 s.

The results at each stage are listed below. Setup is at the slow corner
and hold at the fast one, in ns.

.. table:: Stage results

   ===========================  =========  ========  ==========================
   Stage                        Setup      Hold      Other
   ===========================  =========  ========  ==========================
   global route (estimate)      +1.114     +0.100    overflow 0
   routed, own extraction       +1.125     +0.060    0 DRC, 0 antenna
   sign-off subset              +1.127     +0.062    skew 0.157 ns
   ===========================  =========  ========  ==========================

4. Findings and fixes
=====================

The sign-off subset (timing, placement, macros, grid, routing, antenna,
structure, crossings and size) failed two items.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 12 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": exp_in_data[44]
   FAIL  electrical   18 of 19 items passed, 82 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_out_free

Bit 44 of an export word marks a word forwarded from upstream, and the
partition sets it on every word that it forwards. The incoming bit is
therefore never read, as the interface specification (section 9.2)
intends. It is listed under ``[[allow]]`` with that reason.

``smp_out_free`` reached its register with no buffer, and
``smp_out_valid`` left through an inverter, because timing repair had
taken out their port buffers. Run part-04 keeps a buffer at every port.

5. Not checked
==============

The testbench, gate-level simulation, coverage, mutants, equivalence,
power, IR drop, DRC and LVS were not run on this layout.
