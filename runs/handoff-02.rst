.. ======================================================================
.. handoff-02.rst
.. Shift views, view read-back and pin access
.. ======================================================================

========================================================
Run handoff-02: shift views, port read-back, pin access
========================================================

1. Views
========

The views come from the final databases of release 1.0.1 (runs part-05
and top-07 as rebuilt in run release-04), read in place from a copy of
that release's build folders. The hand-off now also writes a Liberty
view of the ``shift`` mode for each level and corner, from the level's
shift SDC without its ``set_driving_cell`` lines, one session a corner.
The top's shift views are written with the partitions' shift views of
the same corner. The partition's functional views are still the copies
of its own flow's views, and the top's functional views came out byte for
byte as in release 1.0.1. The commands were as follows.

.. code-block:: text

   make handoff HANDOFF_PART_BUILD=.../xeng_part HANDOFF_TOP_BUILD=.../xeng_top \
                TOOL_CPUS=12-14 TOOL_THREADS=3
   make handoff-timing-check ...
   make handoff-view-check ...
   make handoff-pin-check ...
   make handoff-access-check ...
   make handoff-check ...
   make handoff-check-negative ...

``SHA256SUMS`` lists 28 views, among them the six new ones
(``xeng_part_shift_CORNER.lib`` and ``xeng_top_shift_CORNER.lib``). Six
shift views written again in a second session were identical to the
first.

2. Shift views read back
========================

Before this run the read-back timed ``shift`` from the netlists alone,
and at the top through the partitions' functional views. Two steps now
read the views of both modes.

The read-back of the netlists reads the partitions at the top as their
views of the mode. With the shift views the worst shift setup path at
the slow corner runs from ``rst_n`` through the reset bypass into
``u_part2``, which the functional views end at the synchronizer. The
figures are compared below, in ns.

.. table:: Top in shift, read-back of the netlist

   ==========================  =================  =================
   Partition views read        Setup, slow        Setup, fast
   ==========================  =================  =================
   functional, before          +4.280 (+4.284)    +7.272 (+7.274)
   shift, this run             +3.271 (+3.276)    +6.931 (+6.933)
   ==========================  =================  =================

The flow's figure is in brackets. The first row is the check as it stood
in release 1.0.1, run on the same views before the change. Hold is +0.180 ns at the slow corner
and +0.085 ns at the fast one in both.

The new step ``handoff-view-check`` places each timing view as the one
instance of a netlist of its own and times its ports in ``sta``. The
layout program times the same ports on the final database, one corner a
session. Both read the handed-off SDC with every port delay moved to the
clock port by the reference register's arrival in the SDC's header. The
first try left the derates out on the view's side, on the idea that its
arcs already held them. In the partition's shift view at the slow corner
every output then came out 120 to 160 ps better for setup and hold alike,
which is the 5 % derate of the arcs. With the derates on both sides every port but the resets agrees
within 5 ps. The check prints for example:

.. code-block:: text

   xeng_top  shift slow  425 ports  worst setup   -5 ps (s_axi_araddr[2], +27.695 against +27.700)  hold   -3 ps (s_axi_arready, +0.214 against +0.216)  explained
                   setup of asynchronous input rst_n: +3.945 in the view against +3.310 (+635 ps), the insertion delay that the view's recovery arc counts (tree up to 3176 ps)
                   setup of asynchronous input s_axi_aresetn: +9.910 in the view against +7.065 (+2845 ps), the insertion delay that the view's recovery arc counts (tree up to 3176 ps)

The largest difference of each level and mode over the three corners is
listed below, in ps, without the resets.

.. table:: Views against the database at the ports

   =========  =====  =========  ==========  ==========
   Level      Mode   Ports      Setup       Hold
   =========  =====  =========  ==========  ==========
   xeng_top   func   426        -5          -3
   xeng_top   shift  425        -5          -3
   xeng_part  func   201        -4          -3
   xeng_part  shift  200        -4          -3
   =========  =====  =========  ==========  ==========

The resets are bounded at 9.615 ns with the clock latency ignored, which
no arc of a timing view can hold. The views carry them as recovery arcs
from the clock port, with the insertion delay counted, and show 0.32 to
2.85 ns more slack at the top and 0.69 to 1.65 ns in the partition. The
check accepts a difference of up to the tree's latest arrival at the
corner and names the port. The same cause makes the top's shift read-back
above better than flat timing (+1.380 ns in run flat-02).

3. Access of every pin
======================

The access check places each LEF as a fixed block in a die 50.4 um
larger on every side. A port on the die's edge faces each signal pin on
its layer, and the router wires it. The grid generator lays a ring and
TopMetal2 straps of the chip, 6.0 um wide at 75.6 um, which follow the
top's supply pins and cross the partition's TopMetal1 straps. The rule
check runs over the frame, the grid check over each supply net, and
``scripts/handoff_access.py`` judges the wires and straps by their
shapes.

Every strap at the top first stopped short of its pin. In scratch
sessions of the frame with the grid alone, every strap ended at
x = 46.4 um against the block's edge at 50.4 um, with the abstract as
handed off, with its TopMetal2 obstruction cut back 2 um around each
pin, with no TopMetal2 obstruction at all, and with the block's halo set
to 0. Trimmed as usual, the grid cut each strap back to the ring's via
and reported both nets' block pins cut off. The grid generator keeps off
any layer that a block uses and joins nothing on a strap's own layer, so
neither the view nor the block is at fault. The check now builds the
grid untrimmed and carries each strap that faces a pin on over the pin's
full depth, as the chip must. The rule check finds these joins clean,
although the abstract's obstruction covers the pins. The results are
listed below.

.. table:: Access to the pins

   =========  ==========================  ====================================  ==========
   Level      Signal pins wired           Supply pins reached                   Violations
   =========  ==========================  ====================================  ==========
   xeng_top   437 of 437                  ``VDD`` 68 of 68, ``VSS`` 70 of 70    0
   xeng_part  205 of 205                  ``VDD`` 22 of 22, ``VSS`` 22 of 22    0
   =========  ==========================  ====================================  ==========

.. code-block:: text

   xeng_top  signal pins    437 of  437 wired from outside the outline (Metal2 55, Metal3 327, Metal4 55)
   xeng_top  supply pins     34 of   34 VDD on TopMetal2 west
   xeng_top  supply pins     35 of   35 VSS on TopMetal2 east
   xeng_top  rule check       0 violations
   xeng_top pin access: PASS

4. Bad inputs
=============

Three cases were added to ``make handoff-check-negative``. Each failed,
as it must, and the three cases of run handoff-dev failed again.

.. table:: New negative cases

   ===============================================  ==================  =====================================
   Bad view                                         Check               Result
   ===============================================  ==================  =====================================
   the top's functional views under the shift       view ports          FAIL at every corner, on both resets
   views' names
   first ``VDD`` pin of the top's LEF 1 um in       pin access          FAIL, short of the strap with the
   from the west edge                                                   block's obstruction
   ``in_valid`` of the top's LEF 1 um in from       pin access          FAIL, short of the wire with the
   the west edge                                                        block's obstruction
   ===============================================  ==================  =====================================

.. code-block:: text

   xeng_top  shift slow  427 ports  worst setup +8387 ps (rst_n, +11.697 against +3.310)  hold   -4 ps (scan_out[3], +1.595 against +1.599)  FAIL
   negative case shift-liberty: the check failed, as it must
   xeng_top  FAIL  Short of net:VDD inst:u_block on TopMetal2 at (50.4000, 2611.3400) - (61.4000, 2617.3400)
   negative case access-supply: the check failed, as it must
   xeng_top  FAIL  Short of net:in_valid inst:u_block on Metal3 at (50.4000, 1357.3400) - (52.1200, 1357.5400)
   negative case access-signal: the check failed, as it must

Apart from the resets, the top's functional and shift views agree within
4 ps at every port under the shift SDC, so the first case fails on the
resets alone. ``tests/test_handoff.py`` covers the new parsing with 31
more cases.

5. Time taken
=============

The run times on three cores are listed below. The whole targets were
timed in the last run from an empty folder, and the single steps in the
runs before it on the same views.

.. table:: Run times

   =====================================================  ========
   Target                                                 Time
   =====================================================  ========
   ``make handoff``, from an empty folder                 71 s
   the six shift views within it                          28 s
   ``make handoff-check``, first run                      107 s
   ``make handoff-timing-check``                          67 s
   ``make handoff-view-check``, first run                 43 s
   the same with the database's figures kept              18 s
   ``make handoff-pin-check``                             1 s
   ``make handoff-access-check``, both levels             1 s
   ``make handoff-check-negative``                        141 s
   =====================================================  ========

The first run of ``handoff-view-check`` times the ports of both final
databases in 12 sessions of the layout program, one for each level, mode
and corner, and keeps their figures for later runs.

6. Not checked
==============

The views were not read by another chip-level tool, and the access check
uses the layout program's own router, grid generator and rule check. An
obstruction cut back at the pins was not tried. The typical corner is
read back at the ports only. The bound on the resets is not carried by
any view. No flat read-back of the top with the partition netlists was
run, and sign-off was not run on the views.
