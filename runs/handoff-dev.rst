.. ======================================================================
.. handoff-dev.rst
.. Hand-off views from the top-05 snapshot, and their read-back
.. ======================================================================

===================================================
Run handoff-dev: hand-off views and their read-back
===================================================

1. Views
========

**These views come from a frozen copy of the routed databases of runs
part-04 and top-05 (snapshot top05), not from the final databases.** They
were built to develop ``make handoff`` and its read-back checks, and are
not for the chip. Every view of a level is written from, or copied out of,
the level's ``final.odb``. The commands were as follows.

.. code-block:: text

   make handoff HANDOFF_PART_BUILD=/var/cache/xeng-snap/top05/xeng_part \
                HANDOFF_TOP_BUILD=/var/cache/xeng-snap/top05/xeng_top \
                HANDOFF_OUT=build/handoff-dev TOOL_CPUS=8,14 TOOL_THREADS=2 \
                HANDOFF_PART_RUN="run part-04 (snapshot top05, not the final database)" \
                HANDOFF_TOP_RUN="run top-05 (snapshot top05, not the final database)"
   make handoff-check ...
   make handoff-check-negative ...
   make handoff-check-negative ... HANDOFF_BAD_PART_VIEWS=build/partbe/r1

The views of each level are listed below. ``CORNER`` stands for each of
the three sign-off corners and ``MODE`` for ``func`` and ``shift``.

.. table:: Views and how they are made

   =========================  ======================================================================
   View                       Made by
   =========================  ======================================================================
   ``LEVEL.gds``              copy of the flow's ``final.gds``, which at the top holds the
                              partitions and SRAMs
   ``xeng_part.lef``,         copies of the partition's own abstracts, which its flow writes from
   ``xeng_part_CORNER.lib``   ``final.odb``, refused if older than it
   ``xeng_top.lef``,          one session for each corner with only that corner's libraries, from
   ``xeng_top_CORNER.lib``    the functional SDC without ``set_driving_cell``, as for the partition
   ``LEVEL.v``                ``write_verilog`` without fill and decap cells; antenna diodes stay in
   ``LEVEL_CORNER.spef``      one extraction with the kit's rules, written once for each corner
   ``LEVEL.MODE.sdc``         the project SDC read on the final trees with all three corners, as
                              sign-off reads it, written as plain commands
   =========================  ======================================================================

The kit's extraction rules hold one model, so the three SPEF files of a
level are the same. The top's netlist has 806 antenna diodes that the
flow's own ``final.v`` leaves out. They are kept because the SPEF connects
them. ``SHA256SUMS`` in the folder lists every view.

The LEF abstract of the top first came out with every layer blocked over
the whole die, the keep-out included, because ``write_abstract_lef
-bloat_occupied_layers`` ignores the layout's routing obstructions. The
integration notes promise that Metal1 to Metal5 are free there. The
abstract session now cuts each obstruction of the layout out of its
layer's blockage, which leaves these two rectangles on Metal1 to Metal5.

.. code-block:: text

   LAYER Metal1 ;
    RECT  0 0 5231.52 2116.56 ;
    RECT  0 2116.56 4702.08 2646 ;

2. Constraints
==============

Each SDC stands alone. It sources no file and calls no procedure. Every
port delay is a number that counts from the clock arrival at one register
of the final tree (``-reference_pin``), which is how the block's budgets
are defined. The arrivals at that register and over the whole tree are
stated in the file's header for each clock and corner. The figures of the
top in ``func`` are listed below, in ns, early and late.

.. table:: Clock arrivals in xeng_top.func.sdc

   ==========  ==========  ==================  ==================
   Clock       Corner      Reference           Tree
   ==========  ==========  ==================  ==================
   core_clk    slow        2.925  3.233        1.137  3.444
   core_clk    fast        1.275  1.409        0.519  1.516
   axi_clk     slow        2.911  3.217        2.909  3.242
   axi_clk     fast        1.241  1.371        1.239  1.381
   ==========  ==========  ==================  ==================

Plain numbers relative to the clock ports were tried first and dropped.
The early arrival at the reference register is 2.9 ns at the slow corner
and 1.3 ns at the fast one, so a number fitted at one corner misplaces
every budget by 1.6 ns at the other. That is more than the hold slack of
the inputs, +0.280 ns at the slow corner and +0.102 ns at the fast one.
Numbers also lose the credit for the clock path that an output's
launching register shares with the reference register. Fitted at the slow
corner with the late arrival, they moved the worst output hold there from
+0.399 to +0.119 ns. The earliest tree arrival of ``core_clk`` is that of
the partitions' clock pins.

3. Read-back timing
===================

``make handoff-check`` reads each level's netlist, SPEF and SDC in the open
timer ``sta``, with the kit's cell and SRAM Liberty. At the top the four
partitions are read as the handed-off partition timing views, as the flow
and sign-off time them. No flat read-back with the partition netlists and
``read_spef -path`` was run. The read-back is compared with a session of
the layout program on the same ``final.odb`` that reads the project SDC in
the same way, and in ``func`` also with the flow's own ``final_timing.rpt``.
The figures are listed below, in ns.

.. table:: Read-back against the flow (setup and hold slack)

   =========  =====  ======  =================  =================  ===========
   Level      Mode   Corner  Setup, read-back   Hold, read-back    Verdict
                             (flow)             (flow)
   =========  =====  ======  =================  =================  ===========
   xeng_top   func   slow    +0.104 (+0.102)    +0.067 (+0.067)    agree
   xeng_top   func   fast    +3.241 (+3.241)    +0.048 (+0.048)    agree
   xeng_top   shift  slow    +3.303 (+3.308)    +0.067 (+0.067)    agree
   xeng_top   shift  fast    +6.848 (+6.850)    +0.048 (+0.048)    agree
   xeng_part  func   slow    +1.016 (+1.002)    +0.176 (+0.177)    agree
   xeng_part  func   fast    +2.735 (+2.690)    +0.062 (+0.062)    explained
   xeng_part  shift  slow    +5.366 (+5.365)    +0.176 (+0.177)    agree
   xeng_part  shift  fast    +7.857 (+7.857)    +0.062 (+0.062)    agree
   =========  =====  ======  =================  =================  ===========

The flow's final report of the top gives a worst slack of +0.104 ns for
setup and +0.048 ns for hold over both corners, against +0.104 and
+0.048 ns read back. The partition's report gives +1.001 and +2.715 ns for
setup and +0.177 and +0.081 ns for hold, slow and fast.

One figure differs by more than 20 ps. The partition's worst setup path at
the fast corner ends at the output ``smp_out_data[6]``. The two timers
take the reference register of an output delay at different arrivals.
``sta`` uses its late arrival (0.764 ns) for a setup check at an output.
The layout program uses the early arrival (0.691 ns) and adds 0.028 ns of
credit for the clock path shared with the launching register, which gives
the 45 ps. The check allows this only for a path that ends at an output,
up to the spread between early and late arrival at the reference register
(73 ps here), and only if every other path agrees within 20 ps (+2.978
against +2.977 ns). The report's own figure of +2.715 ns differs again by
its reading of the constraints. It leaves ``scan_en`` free and counts the
budgets from registers picked when the tree was built, before routing.
A session that reads the report's own ``final.sdc`` on the same database
gives +2.715 ns, so the report is of this database. The check prints for
example:

.. code-block:: text

   xeng_part func  fast  setup +2.735 (flow +2.690,  +45 ps)  hold +0.062 (flow +0.062,   -0 ps)  explained
                   setup: the worst path ends at an output, whose reference register the two timers
                   take at different arrivals (+45 ps, within the 73 ps between its early and late
                   arrival); every other path +2.978 against +2.977
   xeng_top read-back timing: PASS

At the top the check also compares the worst slack of the paths through
the partitions' pins, which the partitions' timing views alone decide.
They agree within 6 ps in both modes, for example +3.258 against +3.257 ns
for setup and +0.892 against +0.892 ns for hold at the slow corner in
``func``.

4. Abstracts
============

Each LEF is read by ``openroad`` into a new floorplan, with the kit's
technology, cell and SRAM LEF files, and placed there as one instance. Its
pins are held to the tables *Pin sides* and *Partition pin sides* of the
integration notes, section 5, to which a layer column and the partition's
table were added. Every port of the level's netlist must have a pin and
every port must appear in each of its three timing views. The results are
listed below.

.. table:: Pins read back

   =========  ==================================================  ======  ==============  ====
   Level      Ports                                               Edge    Layer           Pins
   =========  ==================================================  ======  ==============  ====
   xeng_top   ``in_*``                                            west    Metal3          259
   xeng_top   ``clk``, ``rst_n``                                  west    Metal3          2
   xeng_top   ``out_*``                                           east    Metal3          66
   xeng_top   ``s_axi_*``, ``scan_*``, ``test_mode``              north   Metal2, Metal4  110
   xeng_top   ``VDD``, ``VSS``                                    across  TopMetal2       2
   xeng_part  inputs and control                                  north   Metal2          106
   xeng_part  outputs                                             north   Metal2          99
   xeng_part  ``VDD``, ``VSS``                                    across  TopMetal1       2
   =========  ==================================================  ======  ==============  ====

No obstruction of the top's LEF on Metal1 to Metal5 reaches into the
keep-out. Seven ports of the top have no timing arc in its views:
``test_mode``, which is held at 0, ``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]`` and ``s_axi_rresp[1:0]``. In the partition's views
``test_mode`` and ``exp_in_data[44]`` have none. These were listed, not
investigated.

5. Bad inputs
=============

``make handoff-check-negative`` links the views into a folder of its own
for each case, puts one bad view in, and runs the check there. Each case
failed, as it must. The cases and the first lines of their output are
listed below.

.. table:: Negative cases

   ===========================================  ===================  =========================
   Bad view                                     Check                Result
   ===========================================  ===================  =========================
   top netlist of the placement stage           read-back timing     FAIL, 446,118 warnings
   partition views of slow and fast swapped     read-back timing     FAIL at the top
   partition views of ``build/partbe/r1``       read-back timing     FAIL at the top
   ``in_valid`` removed from the top's LEF      abstract pins        FAIL
   ===========================================  ===================  =========================

.. code-block:: text

   xeng_top  func  FAIL  446118 warnings or errors in reading the views, first: Warning 1651:
             .../xeng_top_slow_1p08V_125C.spef line 48502, u_regs.cap8\[1\]$_DFFE_PP1P_ not connected to net _00001_.
   xeng_top  func  FAIL  34847 loaded drivers without parasitics
   xeng_top  func  slow  setup -3.576 (flow +0.102, -3678 ps)  hold -9.005 (flow +0.067, -9073 ps)  FAIL
   negative case netlist: the check failed, as it must

   xeng_top  func  slow  setup +0.104 (flow +0.102,   +2 ps)  hold -0.578 (flow +0.067, -645 ps)  FAIL
                   hold: paths through the partitions -0.578 against +0.892, so their timing views
                   are not those that the flow timed
   negative case liberty: the check failed, as it must

   xeng_top  func  slow  setup +0.104 (flow +0.102,   +2 ps)  hold +0.067 (flow +0.067,   -0 ps)  FAIL
                   setup: paths through the partitions +3.406 against +3.257, so their timing views
                   are not those that the flow timed
                   hold: paths through the partitions +0.721 against +0.892, so their timing views
                   are not those that the flow timed

   xeng_top  FAIL  port in_valid is missing from the LEF
   xeng_top abstract pins: FAIL
   negative case lef: the check failed, as it must

The partition views of ``build/partbe/r1``, an earlier partition layout,
leave the top's worst setup and hold slack unchanged, because the top's
worst paths do not pass through the partitions. Before the comparison of
the paths through the partitions was added, the check passed them. The
parsing of both checks is also covered by ``tests/test_handoff.py``, which
needs no layout program (26 cases, among them a removed port, a pin on the
wrong edge or layer, an obstruction in the keep-out, a missing figure, SPEF
warnings and views of another layout).

6. Time taken
=============

The run times on two cores are listed below.

.. table:: Run times

   ============================================  ========
   Target                                        Time
   ============================================  ========
   ``make handoff``, from an empty folder        50 s
   ``make handoff-check``                        69 s
   ``make handoff-check-negative``               147 s
   the same with ``build/partbe/r1``             153 s
   ============================================  ========

7. Not checked
==============

The typical corner was not read back. The GDS files are copies and were
not read back or compared with the abstracts. No flat read-back of the top
with the partition netlists was run. The SPEF carries the couplings as the
extraction wrote them, and ``sta`` counts them as grounded capacitance.
Sign-off was not run on the views. The SDC of ``func`` holds ``scan_en``
at 0 as sign-off does, where the flow's own reading leaves it free.
