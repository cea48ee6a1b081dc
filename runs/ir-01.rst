.. ======================================================================
.. ir-01.rst
.. Static IR drop of the top fed at its edges
.. ======================================================================

==============================================
Run ir-01: top IR drop with edge supply pins
==============================================

1. Cause and fix
================

Up to run top-05 the top's grid was defined with ``-pins TopMetal2``, so
every TopMetal2 strap was a supply pin over its whole length of 5.2 mm.
The sign-off IR check feeds a net over its pins on their highest layer,
so it fed every strap along its full length, and run top-signoff-02
reported 0.107 %. TopMetal2 is the kit's top layer, and a wire-bonded
chip reaches the block's grid only where its own straps or ring meet the
block's straps at the outline. That figure therefore left out the drop
along the straps.

The grid is now built without pins, and ``flow/xeng_top/supply_pins.tcl``
carries every strap that spans the core out to the west and east edges
on TopMetal2 and puts a pin of 6.0 x 10.0 um on each end. The north and
south edges get none. ``flow/xeng_top/pdn.tcl`` builds the grid, sources
the new file and leaves a grid of existing wires for the flow's own
pdngen call, which then keeps the straps and pins as they are. The strap
widths, pitches and vias are unchanged, and no routing track is taken,
since TopMetal2 carries no signals.

2. Method
=========

This run was not made by the flow. It was measured on the routed top-05
layout, with the supply pins redrawn. The final database of top-05 was
read in the layout program, ``supply_pins.tcl`` was sourced on it, and a
DEF was written. That DEF replaced ``final.def`` in a copy of the top-05
build folder, and the sign-off IR check ran on the copy. A third DEF kept
only the west pins, to show what a chip that feeds one edge would see.
The commands were as follows.

.. code-block:: text

   read_db final.odb
   source flow/xeng_top/supply_pins.tcl
   write_def final.def
   signoff run signoff/xeng_top.toml --only ir -j 3 --out OUT

The power is that of run top-signoff-02, 151.33 mW at the typical corner
(1.20 V, 25 C) with the workload's activity, of which the four partitions
draw 25.86 mW each and the four tracker SRAMs 30.6 mW together. That is
126 mA on each rail. The ``pdn.tcl`` change was also run once on the
top's floorplan database from the flow. It gave the same 68 ``VDD`` and
70 ``VSS`` pins, and ``check_power_grid`` found both nets connected. Before
the strap ends were searched within one pitch of the core edge, the hook
stopped there with FLW-0930, because the grid trims a strap without a pin
back to its last via (for example to x = 60.38 um instead of 10.08 um).

3. Results
==========

Both rails pass with the edge feed, at about a quarter of the top's
share. The items of the check and the solver's report for ``VDD`` are
quoted below.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 175 s
           note: static, with ideal supplies: VDD over its 68 pin shapes on TopMetal2; VSS over its 70 pin shapes on TopMetal2
   drop/VDD  pass  0.27133 % (at most 1), 3.26 mV at clkbuf_2_0_0_clk (2142.48, 1315.95)
   drop/VSS  pass  0.26158 % (at most 1), 3.14 mV at u_part2 (1909.04, 657.701)

   Average IR drop  : 1.43e-03 V
   Worstcase IR drop: 3.26e-03 V
   Percentage drop  : 0.27 %
   Maximum current    : 5.83e-03 A

The three feeds are compared below. The worst place is the supply node
with the largest drop. The solver reports a partition at one node in the
middle of its outline.

.. table:: Drop by feed

   ===========================  ====================  ====================  ====================
   Figure                       every strap fed       west and east pins    west pins only
                                (top-signoff-02)      (ir-01)               (ir-01)
   ===========================  ====================  ====================  ====================
   feed shapes, VDD and VSS     35 and 35 straps      68 and 70 pins        34 and 35 pins
   ``VDD`` drop                 1.10 mV, 0.09 %       3.26 mV, 0.27 %       10.64 mV, 0.89 %
   ``VSS`` drop                 1.28 mV, 0.11 %       3.14 mV, 0.26 %       10.51 mV, 0.88 %
   ``VDD`` mean drop            0.23 mV               1.43 mV               4.16 mV
   ``VDD`` worst place (um)     (5183, 1339),         (2142, 1316),         ``u_part3``
                                channel, east end     channel, middle
   ``VSS`` worst place (um)     (5219, 1342),         ``u_part2``           ``u_part3``
                                channel, east end
   largest segment current      0.67 mA               5.83 mA               6.34 mA
   limit                        1.0 %                 1.0 %                 1.0 %
   ===========================  ====================  ====================  ====================

With both edges fed, 74 mA of ``VDD`` enters at the west pins and 52 mA
at the east pins, at most 5.8 mA through one pin (the ``VDD`` strap at
y = 673.94 um on the east edge). The west pins alone carry the whole
126 mA, at most 5.0 mA through one pin. The drop grows to 0.89 %, so the
chip must feed both edges.

4. Estimate on paper
====================

A strap is 5211 um long and 6.0 um wide, at 0.0145 ohm per square, so
it has 12.6 ohm from end to end. Each of the 34 ``VDD`` straps carries
126 / 34 = 3.7 mA. With the load spread evenly along a strap, the drop
at its middle is I R / 8 = 5.8 mV (0.49 %) when both ends are fed, and
I R / 2 = 23.4 mV (1.95 %) when only one is. The drop from TopMetal2 down
to the rails adds about 1.9 mV (0.16 %), the drop that the edge run shows
next to the west pins. A sum along each strap with the partitions,
SRAMs and cells at their own places gives 6.2 mV on the worst strap, in
the row beside the channel, or 0.68 % with the drop to the rails. The
estimates with even loads are compared below.

.. table:: Estimate against the solver

   ====================  ===================  ===================
   Feed                  Estimate             Solver
   ====================  ===================  ===================
   west and east pins    0.65 %               0.27 %
   west pins only        2.1 %                0.89 %
   ====================  ===================  ===================

The solver's figures are lower by a factor of about 2.4 in both cases.
The strap currents show why. Along the middle third of a partition's
span the straps carry at most 0.5 mA, a half to a quarter of what a
strap with an even load would carry there. Instead, up to 4.4 mA flows
in the easternmost TopMetal1 pin of ``u_part3``, next to the east pins.
The solver reports each partition at one supply node and joins all of
its TopMetal1 pins there, so each partition acts as a conductor without
resistance, 2179 um long, beside the straps. The partition's own run
feeds it at all of its TopMetal1 straps, so the current that crosses a
partition from one side to the other is counted at neither level. The
estimate, which leaves that path out, bounds the top's own drop at about
0.7 % with both edges fed, still within the 1.0 % share. With one edge
fed the bound is over the share. The grid therefore needs no change
beyond the pins.

5. Current density
==================

``make current-density`` on this run's currents (``scripts/current_density.py``
with ``--ir`` on the run's folder and ``--def`` on the redrawn DEF) fails,
as shown below.

.. code-block:: text

   Metal4     pin      1760     8   1.3992      0.5597   0.20 um    2.7985      2  mA/um   27.27 537.50          145580
   TopMetal2  wire    18200     0   0.0530      5.0860   6.00 um    0.8477     16  mA/um   5180.00 636.14        184063
   current density xeng_top: FAIL, 8 items over the limit, worst ratio 1.3992 (VSS Metal4 pin at 27.27 537.50)

The eight items lie on the westernmost ``VSS`` pin of the four tracker
SRAMs, next to the west pins, which now carry the SRAMs' current from the
nearest feed. The script judges a macro pin at the layer's minimum width
of 0.20 um, whereas these pins are 4.42 um wide. At that width the worst
ratio is 0.063. The TopMetal2 straps, judged here for the first time,
reach 0.053 of their limit. With every strap fed (run current-01) the
same pin had a ratio of 0.409.

6. Not checked
==============

The flow was not run with the new ``pdn.tcl``, so no routed layout,
DRC, LVS or GDS holds the edge pins yet. The GDS of top-05 was not
changed, and the sign-off IR check read only the DEF. The abstract
written from the redrawn database shows the 138 pins at the edges. Its
TopMetal2 obstruction, written with ``-bloat_occupied_layers``, covers
the whole outline and so also the pins. Whether the chip's router
accepts a connection there was not checked. The chip's own grid up to
the pins, and the drop inside the partitions, are outside this run. The
next layout will be about 5160 um wide, which shortens the straps by
1.4 %, so its drop is expected to be slightly lower.
