.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for placing Agate-XENG in the chip
.. ----------------------------------------------------------------------

==============================
Agate-XENG integration notes
==============================

1. Block
========

Agate-XENG is delivered as one hard macro, ``xeng_top``, which contains its four
hardened partitions (``u_part0`` to ``u_part3``) and all 20 SRAMs. The chip
instantiates ``xeng_top`` once, with no parameter override. Its ports are listed
in *Agate-XENG interface*, section 2.

For simulation of the chip at RTL, ``xeng_top`` is built from its own RTL with
the kit wrappers of the target kit (``rtl/ihp/`` for IHP SG13G2, ``rtl/sky130/``
for the sky130 reference). The wrappers of the memories and the clock gate are
the only files that differ between the kits. The IHP wrappers need the kit's
SRAM models and the clock gate cell model.

2. Clocks
=========

The block has two clocks, which must come from one source. The chip makes the
AXI clock by dividing the core clock by two, with its rising edges aligned to
every second rising edge of the core clock. The clocks are listed below.

.. table:: Clocks

   ==============  =========  ==========  ==========  ==============================================
   Port            Clock      func        shift       Relation
   ==============  =========  ==========  ==========  ==============================================
   ``clk``         core_clk   9.615 ns    40 ns       source
   ``s_axi_aclk``  axi_clk    19.23 ns    40 ns       ``clk`` divided by two, rising edges aligned
   ==============  =========  ==========  ==========  ==============================================

The block times the two clocks as synchronous, so paths between them inside the
block are single-cycle paths of the core clock and have no synchronizer. These
paths are closed with the rising edges aligned at the two clock pins, within an
uncertainty of 0.3 ns for setup and 50 ps for hold. Any skew that the chip adds
between the edges at ``clk`` and ``s_axi_aclk`` is taken from their slack. The
largest skew that the block tolerates is the smallest slack of the paths
between the two clocks, which the top's sign-off timing will report at the
slow and fast corners. That run has not been made yet.

In ``shift`` both clock ports are driven by the tester at 40 ns (25 MHz), with
``scan_en`` and ``test_mode`` at 1. In functional mode both must be held at 0, because
``test_mode`` bypasses the reset synchronizers.

3. Resets
=========

Both resets are active low and may be asserted and released at any time.
Assertion acts at once, and release passes a two-stage synchronizer of the
reset's own clock inside the block, so the chip needs no timing relation
between a reset and either clock. The requirements on the chip are listed
below.

.. table:: Reset requirements

   ===================  ===============================  ==================================================
   Reset                Minimum length                   After release
   ===================  ===============================  ==================================================
   ``rst_n``            8 cycles of ``clk``              ``in_ready`` stays 0 for at least 3 cycles
   ``s_axi_aresetn``    4 cycles of ``s_axi_aclk``       AXI ready outputs stay 0 for at least 2 cycles
                                                         of ``s_axi_aclk``
   ===================  ===============================  ==================================================

Each reset may be asserted alone. A core reset loses the exports in flight but
keeps the registers, and an AXI reset clears ``ENABLE``, which stops the stream
in an orderly way. The exact effects are specified in *Agate-XENG interface*,
section 7. The SRAMs are not cleared by either reset, and need no
initialization by the chip.

4. Port timing
==============

The budgets below are the share of the clock period that the chip may use
outside the block, from the launching register to the block's pin for an
input, and from the block's pin to the capturing register for an output. They
are counted from the mean arrival of the clock at the block's own registers.
The outside delay may be as short as 0 ns, since the block meets hold with no
outside delay. The block is timed with each port driven by an
``sg13g2_buf_4`` and loaded with 20 fF.

.. table:: Port budgets

   ===========================  ==========  ===========  ===========  ===================
   Ports                        Clock       Mode         Outside      Inside the block
   ===========================  ==========  ===========  ===========  ===================
   ``in_*`` (in and out)        core_clk    func         3.8 ns       5.815 ns
   ``out_*`` (in and out)       core_clk    func         4.8 ns       4.815 ns
   ``s_axi_*`` (in and out)     axi_clk     func         9.6 ns       9.63 ns
   ``scan_*``, ``test_mode``    core_clk    func         2.40 ns      7.21 ns
   every port                   both        shift        10 ns        30 ns
   ===========================  ==========  ===========  ===========  ===================

``in_ready`` falls under ``in_*`` and ``out_ready`` under ``out_*``. The scan and
test ports take a quarter of the period in both modes. Every input is captured
in a flip-flop next to its pin and every output is driven from a flip-flop, so
the inside figures are mostly wire. ``rst_n`` and ``s_axi_aresetn`` are
asynchronous (section 3), and their assertion reaches every register within
one core period of the pin.

5. Outline, pins and keep-out
=============================

The outline is a rectangle about twice as wide as tall, 5231.52 x 2646.00 um
(13.84 mm2, run top-05). It is fixed from measured areas at RTL freeze, and
the derivation is given in *Agate-XENG plan*, section 9.7.
The pin sides and layers are listed below.

.. table:: Pin sides

   ======================================================  ===========================================  ==================
   Ports                                                   Edge                                         Layer
   ======================================================  ===========================================  ==================
   ``in_*``                                                west, between the tracker and the channel    Metal3
   ``clk``, ``rst_n``                                      west, at the channel's mouth                 Metal3
   ``out_*``                                               east, below the keep-out                     Metal3
   ``s_axi_*``, ``s_axi_aclk``, ``s_axi_aresetn``,         north, at the west end                       Metal2, Metal4
   ``scan_*``, ``test_mode``
   ``VDD``, ``VSS``                                        TopMetal2 straps across the block            TopMetal2
   ======================================================  ===========================================  ==================

A square keep-out for the chip's process monitor lies at the northeast corner
of the outline. Its side is a fifth of the outline's height (529.44 um on the
routed outline). The block places no cells and draws no Metal1 to Metal5
inside it, and its LEF leaves the keep-out free of obstructions on those
layers, so that the chip's tools can place the monitor there. Only the
block's TopMetal1 and TopMetal2 supply straps cross it. The monitor's wiring
must enter the keep-out from the north or east edge of the outline on Metal1
to Metal5.

The partition ``xeng_part`` is handed off with views of its own. Its pins
are listed below, as its abstract gives them before the top places it.

.. table:: Partition pin sides

   ======================================================  ===========================================  ==================
   Ports                                                   Edge                                         Layer
   ======================================================  ===========================================  ==================
   ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,         north, at the west end                       Metal2
   ``scan_in*``, ``smp_in_*``, ``exp_in_*``
   ``smp_out_*``, ``exp_out_*``, ``scan_out*``             north, at the east end                       Metal2
   ``VDD``, ``VSS``                                        TopMetal1 straps across the block            TopMetal1
   ======================================================  ===========================================  ==================

6. Supply
=========

``VDD`` and ``VSS`` cross the block on TopMetal2 straps, 6.0 um wide at a
pitch of 75.6 um for each net, which run from the west edge to the east
edge. TopMetal2 is the kit's top layer, so the chip can reach the block's
grid only where its own straps or ring meet these straps at the outline.
Each strap therefore ends in a supply pin on both the west and the east
edge, and the block has no other supply pins. The chip must connect every
pin on both edges, and must not route other nets over the block. The pins
are listed below, with their positions as given in the block's LEF.

.. table:: Supply pins

   =======  ===========  ==============  ==========  ================  =============================
   Net      Edges        Pins per edge   Layer       Size (y x x)      First pin, lower edge (y)
   =======  ===========  ==============  ==========  ================  =============================
   ``VDD``  west, east   34              TopMetal2   6.0 x 10.0 um     66.14 um
   ``VSS``  west, east   35              TopMetal2   6.0 x 10.0 um     28.34 um
   =======  ===========  ==============  ==========  ================  =============================

The straps of the two nets alternate, 37.8 um apart. On the east edge the
pins of six ``VDD`` and seven ``VSS`` straps lie beside the keep-out,
which these straps cross on TopMetal2. They stay in place, because the
keep-out bars only Metal1 to Metal5 and the monitor's wiring can pass
below them. The north and south edges carry no supply pins. Only
TopMetal1 straps, 2.2 um wide, run up to them, and the west and east
pins hold the drop within its share without them.

The static IR drop inside the block is held to 2.5 % per rail, shared out
as 1.0 % in the top level and 1.5 % in a partition. The top's share is
measured with the block fed only at the west and east pins, as ideal
sources, and a partition's share with the partition fed at its own
TopMetal1 straps. The drop of the chip's grid up to the pins is part of
the chip's own budget. The figures from the sign-off power and IR checks
are listed below, at the typical corner (1.20 V, 25 C) with the
workload's activity. Run ir-01 measured the top-05 layout with its
supply pins redrawn at the edges.

.. table:: Supply figures

   ===================================  ===========  ===========  ================
   Figure                               ``VDD``      ``VSS``      Run
   ===================================  ===========  ===========  ================
   power of the block                   151.3 mW                  top-signoff-02
   current per rail                     126 mA       126 mA       top-signoff-02
   current through the west pins        74 mA        75 mA        ir-01
   current through the east pins        52 mA        51 mA        ir-01
   largest current through one pin      5.8 mA       5.1 mA       ir-01
   top's drop, west and east pins       0.27 %       0.26 %       ir-01
   ===================================  ===========  ===========  ================

With the west pins alone connected, the top's drop rose to 0.89 %, so a
chip that feeds only one edge leaves the top almost no margin.

7. Hand-off views
=================

The views of the block are built by ``make handoff`` into ``build/handoff/``,
from the routed databases of both levels. The views are listed below.
``CORNER`` is one of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``.

.. table:: Hand-off views

   ==============  =====================================  ======================================================
   View            File                                   Content
   ==============  =====================================  ======================================================
   GDS             ``xeng_top.gds``                       full layout, partitions and SRAMs merged
   LEF             ``xeng_top.lef``                       abstract with pins, supply straps and obstructions
   Liberty         ``xeng_top_CORNER.lib``                one timing view per corner, each written with only
                                                          that corner loaded
   netlist         ``xeng_top.v``                         routed netlist of the top, with ``xeng_part`` as a
                                                          module of its own
   SPEF            ``xeng_top_CORNER.spef``,              extracted parasitics of each level per corner
                   ``xeng_part_CORNER.spef``
   SDC             ``xeng_top.func.sdc``,                 the block's constraints by mode
                   ``xeng_top.shift.sdc``
   ==============  =====================================  ======================================================

The SPEF of the partitions is read with ``-path`` for each instance, so that the
chip can time the block flat. Views made before the block is signed off are
marked so in the project's README, which also gives the sign-off status of
each level.
