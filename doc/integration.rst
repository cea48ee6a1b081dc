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
the kit wrappers of the target kit (section 8). The IHP wrappers need the
kit's SRAM models and the clock gate cell model.

2. Outline, pins and keep-out
=============================

The outline is a rectangle of 5169.12 x 2646.00 um (13.68 mm2, 1.95 to 1) in
the layout of run top-07, which is the floorplan of run top-06 rebuilt with a
larger capacitance margin in repair. Its derivation from measured areas is
given in *Agate-XENG plan*, sections 9.3 and 9.4. The outline is listed below
in the block's own coordinates, with the origin at its lower left corner.

.. table:: Outline (run top-07)

   ==================  ==========================================================
   Item                Value
   ==================  ==========================================================
   die                 0, 0 to 5169.12, 2646.00 um
   core                10.08, 11.34 to 5159.04, 2634.66 um
   keep-out            4639.68, 2116.56 to 5169.12, 2646.00 um (529.44 um square)
   layers              Metal1 to TopMetal2, signals on Metal2 to TopMetal1,
                       TopMetal2 for the supply alone
   ==================  ==========================================================

The signal pins are grouped by interface on the west, east and north edges.
The south edge has no pins. The pins are listed below with the centres of
their shapes in run top-07. Each signal pin is a shape 0.20 um wide and
0.72 um deep that touches the edge. The router reaches every one of them
from outside the outline on its own layer (section 9.2).

.. table:: Pin sides

   ===========================================  ===============  ==============================================  ======  ==============
   Ports                                        Edge             Position (um)                                   Pins    Layer
   ===========================================  ===============  ==============================================  ======  ==============
   ``in_*``                                     west             y 1303.68 to 1987.44, from the channel's mouth  259     Metal3
                                                                 to the middle of the north row
   ``clk``, ``rst_n``                           west             y 1310.40 and 1308.72, at the channel's mouth   2       Metal3
   ``out_*``                                    east             y 1372.56 to 1520.40, beside the merger         66      Metal3
   ``s_axi_*``, ``scan_*``, ``test_mode``       north            x 11.52 to 213.12, above the west column        110     Metal2, Metal4
   ``VDD``, ``VSS``                             west and east    both ends of every strap (section 3)            68, 70  TopMetal2
   ===========================================  ===============  ==============================================  ======  ==============

A square keep-out for the chip's process monitor lies at the northeast corner
of the outline, 529.44 um on a side (a fifth of the outline's height on the
site grid), from x 4639.68 to 5169.12 um and y 2116.56 to 2646.00 um. The
block places no cells and draws no Metal1 to Metal5 inside it, and its LEF
leaves the keep-out free of obstructions on those layers, so that the chip's
tools can place the monitor there. Only the block's TopMetal1 and TopMetal2
supply straps cross it. The TopMetal2 supply pins of six ``VDD`` and seven
``VSS`` straps stand on the east edge beside it (section 3). The monitor's
wiring must enter the keep-out from the north or east edge of the outline on
Metal1 to Metal5.

The partition ``xeng_part`` is handed off with views of its own. Its pins
are listed below, as its abstract gives them before the top places it.

.. table:: Partition pin sides

   ==========================================================================================  ========================  ==================
   Ports                                                                                       Edge                      Layer
   ==========================================================================================  ========================  ==================
   ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in*``, ``smp_in_*``, ``exp_in_*``    north, at the west end    Metal2
   ``smp_out_*``, ``exp_out_*``, ``scan_out*``                                                 north, at the east end    Metal2
   ``VDD``, ``VSS``                                                                            TopMetal1 straps across   TopMetal1
                                                                                               the block
   ==========================================================================================  ========================  ==================

3. Supply
=========

``VDD`` and ``VSS`` cross the block on TopMetal2 straps, 6.0 um wide at a
pitch of 75.6 um for each net, which run from the west edge to the east
edge. TopMetal2 is the kit's top layer, so the chip can reach the block's
grid only where its own straps or ring meet these straps at the outline.
Each strap therefore ends in a supply pin on both the west and the east
edge, and the block has no other supply pins. The chip must connect every
pin on both edges, and must not route other nets over the block. A chip
strap meets a pin on TopMetal2 and covers its full depth of 10 um. A grid
generator that ends its straps short of the block needs such a join drawn
for each pin, as the hand-off's access check does (section 9.2). The pins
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
workload's activity, from run power-03 on the layout of the power
recovery. The currents through the pins are summed by
``scripts/pin_currents.py`` over the end segment of every TopMetal2 strap
at the west and the east edge, from the IR check's current report of the
same run. Before the power recovery, release 1.3 drew 154.9 mW, 129 mA a
rail, with 75 mA through the west pins and 54 mA through the east ones
(run release-08, the same script).

.. table:: Supply figures

   ===================================  ===========  ===========  ================
   Figure                               ``VDD``      ``VSS``      Run
   ===================================  ===========  ===========  ================
   power of the block                   127.1 mW                  power-03
   current per rail                     106 mA       106 mA       power-03
   current through the west pins        64 mA        65 mA        power-03
   current through the east pins        42 mA        41 mA        power-03
   largest current through one pin      4.9 mA       4.3 mA       power-03
   top's drop, west and east pins       0.227 %      0.224 %      power-03
   partition's drop, own straps         0.044 %      0.042 %      power-03
   ===================================  ===========  ===========  ================

With the west pins alone connected, the top-05 layout's drop rose to
0.89 % (run ir-01), so a chip that feeds only one edge leaves the top
almost no margin.

4. Clocks
=========

The block has two clocks, which must come from one source. The chip makes the
AXI clock by dividing the core clock by two, with its rising edges aligned to
every second rising edge of the core clock. The clocks are listed below.

.. table:: Clocks

   ==============  =========  ==========  ==========  ==============================================
   Port            Clock      func        shift       Relation
   ==============  =========  ==========  ==========  ==============================================
   ``clk``         core_clk   9.615 ns    40 ns       source, 104 MHz in func
   ``s_axi_aclk``  axi_clk    19.23 ns    40 ns       ``clk`` divided by two, rising edges aligned
   ==============  =========  ==========  ==========  ==============================================

The block times the two clocks as synchronous, so paths between them inside the
block are single-cycle paths of the core clock and have no synchronizer. The
constraints of both kits give these paths, in both directions, an uncertainty
0.5 ns larger than that of either clock, as listed below. The flow repairs them
to that uncertainty, so the edge at ``s_axi_aclk`` may trail or lead the edge
at ``clk`` by 0.5 ns at the block's pins.

.. table:: Clock uncertainty

   =============================================  ==========  ==========
   Paths                                          Setup       Hold
   =============================================  ==========  ==========
   within core_clk, within axi_clk                0.300 ns    0.050 ns
   core_clk to axi_clk, axi_clk to core_clk       0.800 ns    0.550 ns
   =============================================  ==========  ==========

Each clock has its own tree inside the block. The core tree is balanced
against the partitions' own insertion delay. The AXI tree carries a string of
27 delay buffers at its port, so that the mean arrivals of the two trees
agree at the fast corner (run top-06, section 1). The insertion delays are
listed below, as the mean arrival at the top's own registers in the
sign-off timing of run release-07, on extracted parasitics.

.. table:: Clock insertion delay (run release-07)

   ==========  ======================  ======================  ======================
   Clock       slow (1.08 V, 125 C)    typical (1.20 V, 25 C)  fast (1.32 V, -40 C)
   ==========  ======================  ======================  ======================
   core_clk    2.753 ns                1.740 ns                1.169 ns
   axi_clk     3.126 ns                1.953 ns                1.330 ns
   ==========  ======================  ======================  ======================

At the slow corner the AXI tree arrives 0.37 ns after the core tree, which
the paths between the clocks absorb with several nanoseconds of setup slack.
The clock skew over the top's registers is 0.313 ns in the same run.

Any skew that the chip adds between the edges at ``clk`` and ``s_axi_aclk``
is taken from the slack of the paths between the two clocks. An edge at
``s_axi_aclk`` that trails the edge at ``clk`` by some time moves every edge
of axi_clk, the divided ones included, later by that time. It costs as much
hold slack on paths from core_clk to axi_clk and setup slack on paths from
axi_clk to core_clk, and adds as much to the other two. An edge that leads does
the reverse. Timed with each clock's own uncertainty, the block therefore
tolerates a trailing edge up to the smaller of the first two slacks, and a
leading edge up to the smaller of the other two.

These paths lie inside the block, and its Liberty views do not carry them.
``make handoff-clock-paths`` times them from the hand-off netlist and SDC of
the top and the SPEF of each corner, with the partitions' timing views, in
both modes at the slow and fast corners. Each session reads the SPEF of its
corner as handed off and sets the uncertainty between the clocks back to
that of each clock. The check fails where the skew tolerated either way is
below 0.5 ns, and where a mode or corner has no path in one direction or
cannot be timed. Release 1.2 gives the window below (run release-07, a step
of ``make signoff``), beside that of release 1.1 (run release-06), whose
SPEF carried a tenth of the kit's via resistance and nominal capacitance
scaled in the session.

.. table:: Skew tolerated at the clock pins (runs release-07 and release-06)

   =====  ======================  ==================  ==================  ==================
   Mode   Corner                  ``s_axi_aclk``      ``s_axi_aclk``      Release 1.1,
                                  trails              leads               trails and leads
   =====  ======================  ==================  ==================  ==================
   func   slow (1.08 V, 125 C)    2.005 ns            1.782 ns            1.538, 1.855 ns
   func   fast (1.32 V, -40 C)    0.721 ns            0.699 ns            0.576, 0.716 ns
   shift  slow (1.08 V, 125 C)    2.004 ns            1.782 ns            1.538, 1.855 ns
   shift  fast (1.32 V, -40 C)    0.721 ns            0.699 ns            0.576, 0.716 ns
   =====  ======================  ==================  ==================  ==================

The check's bad case spends 0.6 ns of trailing skew outside the block and
fails at the fast corner (+0.121 ns trailing).

The paths between the clocks are listed below with their least slack in
``func``, setup at the slow corner and hold at the fast one, each timed with
the clocks' own uncertainty.

.. table:: Paths between the clocks (run release-09, hand-off views)

   ======================  ==================================================  ============  ============
   Direction               Endpoints                                           Setup, slow   Hold, fast
   ======================  ==================================================  ============  ============
   core_clk to axi_clk     2, the first stages of the BUSY and FRAMING_ERR     +6.053 ns     +0.659 ns
                           synchronizers
   axi_clk to core_clk     59, the core's copies of the stream registers,      +4.479 ns     +0.760 ns
                           the ENABLE synchronizer and the first register
                           after each scan lockup latch
   ======================  ==================================================  ============  ============

The window is narrowest at the fast corner, where the FRAMING_ERR
synchronizer's first stage (``u_regs.u_framing_sync.stage1``) bounds a
trailing edge and the core's copy of the burst level
(``u_ingress.burst_level[5]``) a leading one. The chip must keep the skew
between the edges at ``clk`` and ``s_axi_aclk`` within 0.5 ns either way at
the block's pins, in both modes and at every corner.

5. Resets
=========

Both resets are active low and may be asserted and released at any time,
alone or together. Assertion acts at once and reaches every register within
one core period of the pin, which the constraints bound at 9.615 ns.
Release passes a two-stage synchronizer of the reset's own clock inside the
block, so the chip needs no timing relation between a reset and either
clock. The top passes its synchronized core reset to the partitions, which
synchronize it again. The requirements on the chip and the effect of each
reset alone are listed below.

.. table:: Resets

   ===================  ==============================  ============================================  ==========================================
   Reset                Minimum length                  Clears                                        After release
   ===================  ==============================  ============================================  ==========================================
   ``rst_n``            8 cycles of ``clk``             the core's state, FRAMING_ERR included, and   ``in_ready`` stays 0 for at least 3
                                                        the exports in flight, with ``in_ready`` and  cycles of ``clk``
                                                        ``out_valid`` held at 0. The registers are
                                                        kept.
   ``s_axi_aresetn``    4 cycles of ``s_axi_aclk``      the registers, ENABLE included, with the AXI  the AXI ready outputs stay 0 for at least
                                                        ready and valid outputs held at 0. The core   2 cycles of ``s_axi_aclk``; BUSY and
                                                        stops as when ENABLE is cleared.              FRAMING_ERR read the core's flags from
                                                                                                      the first read on
   ===================  ==============================  ============================================  ==========================================

Both minimum lengths are the same time, 76.92 ns. The release latency, from
the rising edge of a reset to the first cycle in which a ready output of its
domain can be 1, is not fixed. It can change by a cycle with the phase of the
release against the clock, so a source or master must wait for the ready
outputs and not count cycles. Only the lower bounds in the table are
guaranteed. The exact effects are specified in *Agate-XENG interface*,
section 7. The SRAMs are not cleared by either reset, and need no
initialization by the chip.

6. Port timing
==============

The budgets below are the share of the clock period that the chip may use
outside the block, from the launching register to the block's pin for an
input, and from the block's pin to the capturing register for an output. They
are counted from the mean arrival of the clock at the block's own registers.
The outside delay may be as short as 0 ns, since the block meets hold with no
outside delay. The block is timed with every input, the clock ports included,
driven by an ``sg13g2_buf_4``, and with every output loaded with 20 fF.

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
asynchronous (section 5).

The project's constraints take the mean arrival from the built trees. The
handed-off SDC (section 9) holds the same budgets as plain numbers against
one register of the final tree (``-reference_pin``), and its header lists
that register's arrival and the spread of the tree for each clock and
corner. When the chip times the block through its Liberty view instead of
its netlist, an input delay grows and an output delay shrinks by the
reference register's arrival at the corner. The insertion delays of
section 4 show its size.

7. Scan
=======

The block has full scan with muxed-D flip-flops, and four chains from
``scan_in[k]`` to ``scan_out[k]``. The test controls of each mode are
listed below.

.. table:: Modes

   ======  ===========  =============  ==========================================  =================================
   Mode    ``scan_en``  ``test_mode``  Clocks                                      Resets
   ======  ===========  =============  ==========================================  =================================
   func    0            0              ``clk`` 9.615 ns, ``s_axi_aclk`` 19.23 ns   through their synchronizers
   shift   1            1              both 40 ns (25 MHz) from the tester         straight from the ports
   ======  ===========  =============  ==========================================  =================================

In ``shift``, ``test_mode`` takes both reset ports past their synchronizers,
so ``rst_n`` and ``s_axi_aresetn`` must be held at 1 while the chains shift.
``scan_en`` is also the test enable of every clock gate, so every gated
register shifts. Each ``scan_out[k]`` is the end of its chain gated by
``scan_en``, so it is 0 in ``func``, as in the RTL. The scan ports are timed
at a quarter of the period, 2.40 ns in ``func`` and 10 ns in ``shift``
(section 6).

Top chain ``k`` first passes a quarter of the top's AXI registers, then a
lockup latch, a quarter of the top's core registers west of the die's
centre, chain ``k`` of each partition and a quarter of the core registers
east of the centre, which are nearly all the merger's. Its segments are
listed below, from the chain files of run top-07 and of the partition that
it places.

.. table:: Segments of top chain ``k`` (run top-07)

   ====  ==========================================================  ==================================
   Step  Segment                                                     Flip-flops
   ====  ==========================================================  ==================================
   1     ``scan_in[k]``, then AXI registers on axi_clk               36
   2     lockup latch ``scan_lockup_k`` (``sg13g2_dllrq_1``)         none
   3     core registers west of the centre, on core_clk              808
   4     chain ``k`` of ``u_part0``, ``u_part1``, ``u_part2`` and    4 x 1,999, or 4 x 2,000 in chain 3
         ``u_part3``
   5     core registers east of the centre, on core_clk              164 in chain 0, 165 in chains 1
                                                                     to 3
   6     AND with ``scan_en``, then ``scan_out[k]``                  none
   ====  ==========================================================  ==================================

The lockup latch is open while the AXI clock is low. It passes the last AXI
bit half a cycle late, so the first core register after it keeps its hold
against any skew between the two trees, and it adds no shift cycle. The
lengths of the chains are listed below.

.. table:: Chain lengths (run top-07)

   =====  =========  ===============  ========
   Chain  Top        Partitions       Length
   =====  =========  ===============  ========
   0      1,008      4 x 1,999        9,004
   1      1,009      4 x 1,999        9,005
   2      1,009      4 x 1,999        9,005
   3      1,009      4 x 2,000        9,009
   =====  =========  ===============  ========

A full load of the longest chain takes 9,009 shift cycles, 360.36 us at
25 MHz. The order of every chain is written by the stitching of each level
to ``scan_chains.txt`` in the level's build folder, which is not among the
hand-off views. Shift through all four chains was simulated without timing
on the routed netlists of run signoff-01, whose chains hold the lengths
above, with 1,041 bits compared at the outputs and none wrong.

8. Kit wrappers
===============

The SRAMs and the clock gate sit behind thin wrappers, one set for each kit,
which are the only RTL that differs between the kits. Every SRAM wrapper has a
read latency of one cycle. The wrappers and what each selects are listed
below.

.. table:: Kit wrappers

   ==========================  ===================  ======================================  ================================================
   Wrapper                     Use                  IHP SG13G2 (``rtl/ihp/``)               sky130 reference (``rtl/sky130/``)
   ==========================  ===================  ======================================  ================================================
   ``xeng_sram_1p_256x64``     sample buffer, 8     ``RM_IHPSG13_1P_256x64_c2_bm_bist``     two ``sky130_sram_1kbyte_1rw1r_32x256_8`` side
                                                                                            by side, 32 bits each, on port 0
   ``xeng_sram_2p_1024x32``    accumulate bank, 8   ``RM_IHPSG13_2P_1024x32_c2_bm_bist``    two ``sky130_sram_2kbyte_1rw1r_32x512_8``, one
                                                                                            for each half of the addresses
   ``xeng_sram_2p_512x32``     tracker, 4           ``RM_IHPSG13_2P_512x32_c2_bm_bist``     one ``sky130_sram_2kbyte_1rw1r_32x512_8``
   ``xeng_clock_gate``         gated registers      ``sg13g2_slgcp_1``                      ``sky130_fd_sc_hd__sdlclkp_1``
   ==========================  ===================  ======================================  ================================================

The IHP two-port macros read on port A and write on port B. Their delay pins
``A_DLY`` and ``B_DLY`` are tied to 1, their BIST ports are tied off, and the
written port has every bit of its mask set. The sky130 two-port macros write
on port 0 and read on port 1. The sky130 accumulate bank registers which of
its two macros was read, one flip-flop more in each of the 8 banks. With
these wrappers the block holds 20 macros on IHP and 36 on sky130
(run stream-01). Both clock gate cells take ``scan_en`` on their test enable.

The synchronizers are kit-independent RTL in ``rtl/``, built from the
kit's ordinary flip-flops and, for the reset bypass, a multiplexer. No kit
cell is named in them. ``xeng_sync`` is a two-stage synchronizer. It carries
ENABLE into the core with an asynchronous reset to 0, and BUSY and
FRAMING_ERR to the register file without reset, so that an AXI reset alone
leaves them showing the core's flags. ``xeng_reset_sync`` asserts its
reset at once, releases it after two edges of its clock, and is bypassed by
``test_mode``.

The sky130 reference is synthesized flat from the checkout with
``make sky130-synth``, with ``sky130_fd_sc_hd`` at ``ss_100C_1v60``, the
typical views of the SRAMs and the sky130 constraints. It is not placed.
``make ihp-synth-flat`` makes the flat IHP netlist of the same RTL, and
``make stream-compare`` runs every testbench run on both netlists and
compares the two output streams word by word, cycle included. ``make
signoff`` runs the comparison as one of its steps. Run stream-01 found all
45,696 words of its 14 runs identical.

9. Hand-off views
=================

The views of both levels are built by ``make handoff`` into
``build/handoff/``, from the final databases of the partition and the top.
``make handoff-check`` then reads them back, and ``make signoff`` ends with
both. The views are listed below. ``LEVEL`` is ``xeng_top`` or
``xeng_part``, ``CORNER`` is one of ``slow_1p08V_125C``, ``typ_1p20V_25C``
and ``fast_1p32V_m40C``, and ``MODE`` is ``func`` or ``shift``. The
eight-cell derivative's views take the names of its levels (section 12.3).

.. table:: Hand-off views

   ==============  =====================================  ======================================================
   View            File                                   Content
   ==============  =====================================  ======================================================
   GDS             ``LEVEL.gds``                          layout of the level, the top's with the partitions
                                                          and SRAMs merged
   LEF             ``LEVEL.lef``                          abstract with signal and supply pins and obstructions
   Liberty, func   ``LEVEL_CORNER.lib``                   timing view of the functional mode, one per corner,
                                                          each written with only that corner's libraries loaded
   Liberty, shift  ``LEVEL_shift_CORNER.lib``             timing view of scan shift, one per corner, written
                                                          in the same way
   netlist         ``xeng_top.v``, ``xeng_part.v``        routed netlist of each level without fill and decap
                                                          cells, with its antenna diodes
   SPEF            ``LEVEL_CORNER.spef``                  parasitics of the level at the corner, equal net by
                                                          net to the sign-off's extraction of that corner
   SDC             ``LEVEL.MODE.sdc``                     constraints of the mode as plain commands
   checksums       ``SHA256SUMS``                         SHA-256 of every view
   logs            ``logs/``                              sessions that wrote the views, the constraints as
                                                          first written, and the read-back results
   ==============  =====================================  ======================================================

The two netlists are separate files. ``xeng_top.v`` instantiates
``xeng_part`` four times, and only ``xeng_part.v`` defines it. The antenna
diodes stay in both, because the SPEF connects them. The partition's LEF
and functional Liberty views are those that its own flow writes from its
final database, and they are refused if older than it. Every other timing
view is written by the hand-off from the level's final database and the
project SDC of its mode without the driving cell. The top's views of each
mode are written with the partitions' views of the same mode and corner.
A shift view keeps the cell name of its level (``xeng_top`` or
``xeng_part``), and its library name carries the mode, such as
``xeng_top_shift_slow_1p08V_125C``. The fast views of the SRAMs are
characterized at -55 C. The SPEF files of the partition are read with
``-path`` for each instance ``u_part0`` to ``u_part3``, so that the chip can
time the block flat.

The functional views are written with ``scan_en`` free, as the flow reads
the functional SDC, so they carry the scan ports' arcs as well. With
``test_mode`` at 1 the reset ports reach the registers past their
synchronizers, so the shift views differ from the functional ones in the
arcs of ``rst_n`` and ``s_axi_aresetn``. Under the shift SDC the two views
of the top agree within 4 ps at every other port (run handoff-02). The chip
times scan shift with the shift views and the shift SDC.

Each SDC stands alone. It sources no file and calls no procedure. Every port
delay counts from the clock arrival at one register of the final tree
(``-reference_pin``). The header names the database that the file was
written from and the reference registers, and lists the arrivals at them and
over each tree at every corner.

The SPEF of each corner is read as it is, with no scaling. It comes from one
extraction of the level's final DEF, made as the sign-off makes its own: the
DEF is read with the LEF files, every cut layer takes the technology LEF's
resistance (20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1, 2.2 ohm on
TopVia2) and the extractor uses the kit's rules, whose one model of the
stack gives the wire resistance and capacitance. The slow, typical and fast
files then differ only in their unit line, which scales the capacitance by
1.12, 1 and 0.88, and their resistance is the same. Run parasitics-01 found
each file equal to the sign-off's file of the same corner, net by net, at
both levels. The flow's final report, the partition's timing views that
the top is built on, and every hand-off session read these files, one
corner a session: the Liberty views of both modes and the sessions that
they are read back against, the constraints with their header arrivals, the
netlist read-back and the clock window. *Agate-XENG timing constraints*,
section 8, lists the values by layer.

The top's LEF carries antenna values for the chip's router: a gate area
on each of its 322 inputs that reach a gate (the two low address bits of
each AXI address, which the block ignores, reach none) and a diffusion area
on each of its 111 outputs. Inside the block, an antenna diode stands
beside each partition input and beside each gate that a partition drives.
A stricter copy of the kit's antenna deck, which looks up a net's diode
layer by layer, found no gate over its ratio on the merged top (run
antenna-01, ``make top-antenna``).

9.1 Read-back of the timing views
---------------------------------

``make handoff-check`` first checks that every timing view names its
library as its file is named, and then reads the views back in four
steps. The first two are timing. The read-back of the netlists reads each level's netlist, SPEF
and SDC of each mode in the open timer and compares the slack with the
layout program on the same database and, in ``func``, with the flow's own
report. At the top the partitions enter as their timing views of the
mode. The second step, ``make handoff-view-check``, places each timing
view of each mode and corner as the one instance of a netlist of its own
and times its ports in the open timer. The layout program times the same
ports on the final database at the same corner. Both read the handed-off
SDC of the mode with every port delay moved to the clock port by the
reference register's arrival from its header, without the driving cell,
and in ``func`` with ``scan_en`` free, as the views were written. The
worst slack of each port for setup and hold must agree within 20 ps. Both
sides read the SPEF of the corner. The largest differences of run
release-07 are listed below, in ps, over all ports but the two resets.

.. table:: Timing views against the final database at the ports (run release-07)

   =========  =====  =======  =====  ===========  ==========
   Level      Mode   Corner   Ports  Setup (ps)   Hold (ps)
   =========  =====  =======  =====  ===========  ==========
   xeng_top   func   slow     426    -6           -3
   xeng_top   func   typ      426    -5           -1
   xeng_top   func   fast     426    -4           -1
   xeng_top   shift  slow     425    -6           -3
   xeng_top   shift  typ      425    -5           -1
   xeng_top   shift  fast     425    -3           -1
   xeng_part  func   slow     201    -2           -3
   xeng_part  func   typ      201    -1           -1
   xeng_part  func   fast     201    -1           -1
   xeng_part  shift  slow     200    -2           -3
   xeng_part  shift  typ      200    -1           -1
   xeng_part  shift  fast     200    -1           -1
   =========  =====  =======  =====  ===========  ==========

The resets ``rst_n`` and ``s_axi_aresetn`` are asynchronous, and the SDC
bounds their paths at 9.615 ns with the clock latency ignored. A timing
view can only hold them as a recovery arc from the clock port, which counts
the clock's insertion delay at the register. The view therefore shows more
setup slack than the database, by 0.49 to 2.94 ns at the top and 0.63 to
1.50 ns in the partition (run release-07), and the check accepts a
difference of up to the latest arrival of the tree at the corner. The chip
must keep the bound of section 5 on the reset ports itself. For the same
reason the top's shift timing through the partitions' views gives the reset
path +2.026 ns at the slow corner, where flat timing gives +0.542 ns (run
release-07).

The read-back of the netlists in run release-07 gives the figures below,
in ns. Both timers read the SPEF of each corner. In ``shift`` the top
reads the partitions' shift views, and its worst setup path then runs
from ``rst_n`` into a partition, which the functional views, with
``rst_n`` ending at the synchronizer, do not show.

.. table:: Read-back of the netlists against the flow (run release-07)

   =========  =====  ======  =================  =================  ===========
   Level      Mode   Corner  Setup, read-back   Hold, read-back    Verdict
                             (flow)             (flow)
   =========  =====  ======  =================  =================  ===========
   xeng_top   func   slow    +0.820 (+0.819)    +0.231 (+0.216)    agree
   xeng_top   func   fast    +3.465 (+3.466)    +0.077 (+0.076)    agree
   xeng_top   shift  slow    +2.026 (+2.031)    +0.231 (+0.216)    agree
   xeng_top   shift  fast    +6.591 (+6.591)    +0.077 (+0.075)    agree
   xeng_part  func   slow    +1.100 (+1.098)    +0.186 (+0.186)    agree
   xeng_part  func   fast    +2.874 (+2.826)    +0.047 (+0.046)    explained
   xeng_part  shift  slow    +3.943 (+3.941)    +0.186 (+0.186)    agree
   xeng_part  shift  fast    +7.428 (+7.428)    +0.047 (+0.046)    agree
   =========  =====  ======  =================  =================  ===========

The partition's setup at the fast corner in ``func`` ends at an output,
whose reference register the two timers take at different arrivals. The
difference of 48 ps lies within the 70 ps between that register's early
and late arrival, and every other path agrees within 1 ps. The check
accepts such a difference whichever side's worst path ends at the output,
and holds every other path to 20 ps. The flow's
side here is its session with all three corners loaded, in which the
top's hold at the slow corner reads 15 ps below the read-back's. The
flow's final report of each mode, one corner a session, agrees with the
sign-off within 61 ps on every mode and corner (run flow-signoff-01).

9.2 Read-back of the abstracts
------------------------------

``make handoff-pin-check`` reads each LEF into a new floorplan and holds
its pins to the tables *Pin sides* and *Partition pin sides* of section 2
(the derivative's top to *Pin sides of xeng_top8*, section 12.2), every
port of the netlist to a pin and to each timing view, and the
keep-out to no obstruction on Metal1 to Metal5.

``make handoff-access-check`` places each abstract as a fixed block in a
die 50.4 um larger on every side, on the tracks of the block's own
layout. Each signal pin gets a port on the die's edge across the margin,
on the pin's layer, and the router wires every port to its pin from
outside the outline. The grid generator lays a TopMetal1 and TopMetal2
ring in the margin and TopMetal2 straps of the chip, 6.0 um wide at the
pitch of 75.6 um. At the top the straps follow the block's supply pins
on the west and east edges. Over the partition they cross its TopMetal1
straps and join them by vias, as the top's own grid does. The rule check
of the layout program then checks the whole frame, and a script checks
that every signal net joins its port to the block's pin, that every supply
pin shares metal with a strap of the chip on its net, and that the chip's
straps of each net hang together. The results of run release-07 are listed
below.

.. table:: Access to the pins (run release-07)

   =========  ===========================  ===================================  ==========
   Level      Signal pins wired            Supply pins reached                  Violations
   =========  ===========================  ===================================  ==========
   xeng_top   437 of 437 (Metal2 57,       ``VDD`` 34 + 34, ``VSS`` 35 + 35,    0
              Metal3 327, Metal4 53)       TopMetal2, west and east
   xeng_part  205 of 205 (Metal2)          ``VDD`` 22, ``VSS`` 22, TopMetal1    0
   =========  ===========================  ===================================  ==========

The grid generator ends every strap 4 um before a block on each layer
that the block uses, whether or not the abstract has an obstruction
there, and it counts no join on a strap's own layer. It therefore reaches
no TopMetal2 pin of the top by itself. The check carries each strap that
faces a pin on over the pin's full depth of 10 um, and the rule check
finds these joins clean against the abstract. The chip must draw the same
joins. Every pin of both abstracts lies inside the obstruction of its
layer, which the layout program's router and rule check accept for metal
of the pin's own net. A chip tool that refuses a pin under an obstruction
needs the obstruction cut back at the pins, which was not tried.

The access check fails on an abstract in which one pin is moved 1 um in
from its edge, so that the obstruction lies across its access. A
``VDD`` pin so moved gives a short between the chip's strap and the
block's obstruction, and so does ``in_valid`` with the router's wire
(``make handoff-check-negative``).

10. Spare cells
===============

Both levels carry spare gates for metal-only fixes. They stand in groups
of ten cells, and each group also holds three ``sg13g2_tielo`` cells that
hold its inputs. The cells of a group are listed below.

.. table:: Spare group

   ==========  ============================  ======  ==================================================
   Kind        Cell                          Count   Inputs
   ==========  ============================  ======  ==================================================
   flip-flop   ``sg13g2_sdfrbp_1``           2       ``CLK`` on the clock tree, ``D``, ``SCD``, ``SCE``
                                                     and ``RESET_B`` tied low
   NAND        ``sg13g2_nand2_1``            2       tied low
   NOR         ``sg13g2_nor2_1``             2       tied low
   inverter    ``sg13g2_inv_1``,             1 each  tied low
               ``sg13g2_inv_4``
   buffer      ``sg13g2_buf_4``              1       tied low
   mux         ``sg13g2_mux2_1``             1       tied low
   ==========  ============================  ======  ==================================================

Every output of a spare is open, with no net. Each tie drives at most
eight inputs, the kit's fanout limit. A spare flip-flop is held in reset
by its ``RESET_B``, so its outputs stay at rest from power-up. The cells
are named ``spare_REGION_GROUP_KIND_N`` (for example
``spare_banks_2_nand2_1``), the ties ``spare_REGION_GROUP_tie_N``, and the
tie nets ``spare_REGION_GROUP_tie_N_net``.

The groups make up 1 % of each level's standard cells in release 1.0.1,
fill and tie cells aside: 32 groups (320 spares) against 31,296 cells in
the partition, and 22 groups (220 spares) against 22,026 at the top. With
their ties they take 7,607 um2 in the partition and 5,229 um2 at the top.
The outline is unchanged.

The groups are spread over the regions of each level's logic, which are
found from the placed registers of the modules listed below. The
ingress and the requantizer share the north part of the west column, and
the register file has a group of its own on the AXI clock.

.. table:: Spare regions

   ===========  =========  ================================  ======  ==========
   Region       Level      Modules                           Groups  Clock
   ===========  =========  ================================  ======  ==========
   operands     xeng_part  ``u_operands``                    10      core_clk
   cells        xeng_part  ``g_cell``                        6       core_clk
   banks        xeng_part  ``g_bank``                        6       core_clk
   writer       xeng_part  ``u_writer``                      3       core_clk
   export       xeng_part  ``u_export``                      7       core_clk
   tracker      xeng_top   ``u_tracker``, ``u_auto_queue``   7       core_clk
   requantizer  xeng_top   ``u_requant``, ``u_ingress``      7       core_clk
   registers    xeng_top   ``u_regs``                        1       axi_clk
   distributor  xeng_top   ``u_distrib``                     4       core_clk
   merger       xeng_top   ``u_merger``                      3       core_clk
   ===========  =========  ================================  ======  ==========

The groups are added after the first global placement, once the scan
chains are stitched, and before repair and the clock tree. Each region's
registers are split into as many clusters as it has groups, and a group
is placed at the register nearest the centre of its cluster. Detailed
placement then legalizes the spares among the region's logic. The
merger's groups join the merger's placement region. No spare lies in the
process monitor's keep-out, on a partition or SRAM, or on a placement
blockage. In release 1.2 the channel between the partition rows holds
only the distributor's first group, which its cluster's centre put at
the channel's west end, and none along its length, whose tracks are
full.

The spares are listed below by region and kind. These tables and the reach
tables after them are generated by ``make spare-cells``
(``scripts/spare_cells.py``) from each level's final DEF. Their figures
are those of release 1.2 (run release-07). Reach in the first two tables
is the straight-line distance from the farthest placed instance of the
region's modules to the nearest spare, in um. It counts the centres of the
region's SRAMs too, so the banks' 268 um is that of an accumulate bank's
SRAM. The same command checks that every spare lies within 50 um of its
own region's cells, that its inputs are tied and its outputs open, that
every flip-flop clock is on a clock net, and that every spare and tie is
in the final netlist and at its place in the final GDS. It fails on a
region with no spares or with fewer than its groups hold.

.. table:: Spare cells of xeng_part (generated by scripts/spare_cells.py)

   ========  ======  =========  ====  ===  ========  ======  ===  =====  ==========
   Region    Groups  Flip-flop  NAND  NOR  Inverter  Buffer  Mux  Total  Reach (um)
   ========  ======  =========  ====  ===  ========  ======  ===  =====  ==========
   operands  10      20         20    20   20        10      10   100    181
   cells     6       12         12    12   12        6       6    60     136
   banks     6       12         12    12   12        6       6    60     268
   writer    3       6          6     6    6         3       3    30     163
   export    7       14         14    14   14        7       7    70     191
   all       32      64         64    64   64        32      32   320
   ========  ======  =========  ====  ===  ========  ======  ===  =====  ==========

.. table:: Spare cells of xeng_top (generated by scripts/spare_cells.py)

   ===========  ======  =========  ====  ===  ========  ======  ===  =====  ==========
   Region       Groups  Flip-flop  NAND  NOR  Inverter  Buffer  Mux  Total  Reach (um)
   ===========  ======  =========  ====  ===  ========  ======  ===  =====  ==========
   tracker      7       14         14    14   14        7       7    70     1213
   requantizer  7       14         14    14   14        7       7    70     212
   registers    1       2          2     2    2         1       1    10     112
   distributor  4       8          8     8    8         4       4    40     380
   merger       3       6          6     6    6         3       3    30     216
   all          22      44         44    44   44        22      22   220
   ===========  ======  =========  ====  ===  ========  ======  ===  =====  ==========

A wire cannot cross an SRAM or a partition, so the reach of the spares
is also given as wire length, for each region and kind. It is the length
of the shortest rectilinear path from a placed standard cell of the
region's modules to the nearest spare of the kind, found on a 5 um grid
that keeps out of the placed boxes of the SRAMs, of the partitions and of
the keep-out. No halo is added, because the macros' placement halos hold
no cells but are open to wires. A spare flip-flop serves only the regions
of its own clock. The path keeps out of every box, so the figure never
understates the wire. It exceeds the shortest wire by at most 10 um in
open ground (a step in each axis) and by at most 10 um more for each
macro that the wire passes round, because a grid square is blocked when
its centre lies in a box or on its edge. On the release 1.1 layout, grids
of 2.5 um and 10 um moved no figure by more than 5 um, and a 5 um halo
moved none. The straight-line columns give the Euclidean distance to the
same spares. Maximum and 95th percentile are taken over the region's
cells, in um. The SRAMs obstruct Metal1 to Metal4 only, so a wire on
Metal5 can cross one where the power grid leaves room, and the figure
then overstates it.

.. table:: Reach of the spare cells of xeng_part

   ========  =========  =====  ============  ============  ========  ========
   Region    Kind       Cells  Straight max  Straight p95  Wire max  Wire p95
   ========  =========  =====  ============  ============  ========  ========
   operands  flip-flop  4164   183           141           250       183
   operands  NAND       4164   186           142           262       184
   operands  NOR        4164   188           146           266       187
   operands  inverter   4164   188           146           260       189
   operands  buffer     4164   188           148           265       191
   operands  mux        4164   191           147           270       191
   operands  any        4164   178           138           250       177
   cells     flip-flop  970    136           109           181       134
   cells     NAND       970    142           109           191       134
   cells     NOR        970    145           111           194       139
   cells     inverter   970    149           114           202       143
   cells     buffer     970    145           113           197       144
   cells     mux        970    148           117           203       146
   cells     any        970    136           103           181       130
   banks     flip-flop  1440   162           132           194       169
   banks     NAND       1440   167           135           205       171
   banks     NOR        1440   170           137           208       180
   banks     inverter   1440   169           141           208       180
   banks     buffer     1440   170           141           212       180
   banks     mux        1440   170           143           211       183
   banks     any        1440   162           130           194       165
   writer    flip-flop  633    163           97            214       125
   writer    NAND       633    168           103           213       135
   writer    NOR        633    167           105           209       135
   writer    inverter   633    165           104           223       141
   writer    buffer     633    176           105           230       140
   writer    mux        633    172           106           227       145
   writer    any        633    163           94            209       121
   export    flip-flop  2793   191           140           259       184
   export    NAND       2793   200           144           270       187
   export    NOR        2793   211           149           274       194
   export    inverter   2793   208           146           268       194
   export    buffer     2793   214           147           274       197
   export    mux        2793   218           148           278       197
   export    any        2793   191           136           259       181
   ========  =========  =====  ============  ============  ========  ========

.. table:: Reach of the spare cells of xeng_top

   ===========  =========  =====  ============  ============  ========  ========
   Region       Kind       Cells  Straight max  Straight p95  Wire max  Wire p95
   ===========  =========  =====  ============  ============  ========  ========
   tracker      flip-flop  2748   1218          147           1482      202
   tracker      NAND       2748   1213          147           1454      203
   tracker      NOR        2748   1241          151           1489      206
   tracker      inverter   2748   1227          153           1474      209
   tracker      buffer     2748   1230          153           1461      210
   tracker      mux        2748   1222          155           1455      212
   tracker      any        2748   1213          144           1454      197
   requantizer  flip-flop  1167   220           132           253       163
   requantizer  NAND       1167   216           131           248       161
   requantizer  NOR        1167   214           132           246       163
   requantizer  inverter   1167   224           134           253       166
   requantizer  buffer     1167   225           137           256       168
   requantizer  mux        1167   223           138           252       174
   requantizer  any        1167   212           125           246       153
   registers    flip-flop  142    115           107           158       138
   registers    NAND       142    114           95            146       127
   registers    NOR        142    112           97            144       129
   registers    inverter   142    126           106           158       138
   registers    buffer     142    133           113           165       146
   registers    mux        142    121           101           153       133
   registers    any        142    112           93            144       124
   distributor  flip-flop  760    385           125           483       168
   distributor  NAND       760    380           125           455       169
   distributor  NOR        760    394           132           495       183
   distributor  inverter   760    387           133           480       178
   distributor  buffer     760    389           134           467       179
   distributor  mux        760    385           132           461       177
   distributor  any        760    380           120           455       160
   merger       flip-flop  685    224           165           244       198
   merger       NAND       685    216           166           247       198
   merger       NOR        685    216           166           251       201
   merger       inverter   685    217           166           243       201
   merger       buffer     685    217           167           241       206
   merger       mux        685    221           169           246       208
   merger       any        685    216           163           232       190
   ===========  =========  =====  ============  ============  ========  ========

The cells of the top farthest by wire from any spare are listed below,
at their centres.

.. table:: Cells of xeng_top farthest from a spare

   =============================================  =======  ======  ======  =========  =============
   Cell                                           Region   x (um)  y (um)  Wire (um)  Straight (um)
   =============================================  =======  ======  ======  =========  =============
   ``u_auto_queue.link_data[26]$_DFFE_PP_``       tracker  1932.2  1317.3  1454       1212
   ``u_auto_queue.link_data[26]$_DFFE_PP__2163``  tracker  1931.5  1324.9  1446       1213
   ``u_auto_queue.link_data[27]$_DFFE_PP_``       tracker  1846.8  1317.3  1369       1129
   ``u_auto_queue.link_data[27]$_DFFE_PP__2164``  tracker  1848.5  1321.1  1366       1132
   ``u_auto_queue.link_data[30]$_DFFE_PP_``       tracker  1776.2  1321.1  1294       1063
   =============================================  =======  ======  ======  =========  =============

The farthest cells of the top are the autocorrelation queue's link
registers (``u_auto_queue.link_data``), which placement put into the
channel between the partition rows, up to x = 1,932 um. The channel's
only spares are those of the distributor's first group at its west end,
near x = 410 to 490 um, which are therefore their nearest. A fix there
needs up to 1,454 um of wire to a spare of any kind and up to 1,489 um to
one of a given kind (NOR), laid along the channel, whose tracks are full
at the row gaps. Every cell of the top outside the channel lies within
313 um of wire from a spare of each kind, and every cell of the partition
within 278 um. The channel's link registers remain a weakness of the
spare cells (section 11).

The spare flip-flops are in no scan chain, because the chains are
stitched before the spares are added. They are scan flip-flops like
every other register of the block, so that a fixed register can also be
put into a chain by rewiring its ``SCD`` and ``SCE`` and the next flop's
``SCD``. The spare flip-flops hang on the clock trees, 64 on core_clk in
each partition and, at the top, 42 on core_clk and 2 on axi_clk. The tree
builder balances them with the other registers, so that a fix needs no
new clock wire and adds no skew. Repair keeps the spare gates and the
ties in place and unchanged. The spare flip-flops are left free, because
the tree builder cannot connect the clock of a kept cell, and repair
finds nothing to change on a flip-flop with tied inputs and open
outputs.

A metal-only change picks spares near the logic that it changes from
``spare_cells.csv``, which ``make spare-cells`` writes into the level's
build folder with every spare, tie and place. In a copy of the final
database, each input that the change needs is taken off its tie net and
joined to its logic net, and the output is joined to the net that it
drives. A spare flip-flop also needs ``RESET_B`` on the reset of its
domain, or on a tie-high cell. Only the touched nets are routed again,
and the cells and fill stay where they are, so the base layers are
unchanged. The level's sign-off is then run again, with a ``[frozen]``
table that starts from the final database and keeps its base layers.

11. Known limitations
=====================

The views and figures in this document come from the runs named with them
and in the project's README, which states the sign-off status of each
level. The layout in use is that of release 1.2, built and signed off in
run release-07 (commit ``4d3db3b``). Its routed DEF files are
identical to those of the whole sign-off runs of signoff-03 (commit
``284b636``), from which the run table's figures were recorded.

The flow's final report on the flow's own constraints, which leave
``scan_en`` and ``test_mode`` free, reads the top's setup slack 0.378 ns
below the sign-off, on the path to ``scan_out[1]``, which the sign-off's
``func`` mode holds constant and its ``shift`` mode times at the 40 ns
shift clock. On each mode's constraints as the sign-off reads them, the
flow's final report agrees with the sign-off within 61 ps at both levels,
modes and corners (run flow-signoff-01).

The estimates of placement before global routing keep the platform's
per-length values for signal and clock wires, which run estimates-01 did
not compare with the extraction.

The top's IR figure treats each partition as one supply node that joins
all of its TopMetal1 pins (run ir-01). The current that crosses a
partition from one side to the other is therefore counted at neither
level. An estimate on paper that leaves that path out bounds the top's own
drop at about 0.7 % with both edges fed, against 0.29 % from the solver
(run release-07) and a share of 1.0 %.

Saturation of an accumulator cannot be reached from the ports at a legal
``K`` of up to 16384. The largest sum is 6,422,528 at 4 bits, against a
ceiling of 268,402,688, and 2^31 at 8 bits, against 8191 x 2^20
(*Agate-XENG design review*, section 2.4). Only the accumulate bank's unit
testbench drives the saturation logic, and a chip test cannot make an
output word with ``sat`` at 1.

The top's mutant check in run release-09 caught 27 of 30 mutants, and 19
of 20 in control logic. Survivor 23 moves only the release latency of the
core reset, which the interface leaves free (run mutants-01); survivor 94
opens the ingress stream registers' clock gate in ``idle`` only, which a
bench case writing a stream register between ENABLE and the first beat
would catch; survivors 20 and 26 were not analysed further. The
partition's check catches 29 of 30 and 18 of 20. Its survivor 100 opens
the export skid's output gate on every free cycle, which a check that the
port's data holds while its valid is low would catch; 108 is caught by the
bank's unit testbench; 3 holds a sample buffer's enable on. A mutant of the
export FIFO's sequence logic from an earlier draw changes an output only
after 128 exports of one slot (2,064 blocks at ``K = 16``), which no run of
the sign-off bench reaches in its 30 seconds. The project's long run
``seq_wrap`` (``make seq-wrap-bench``, 4.3 million cycles) reaches
sequence number 129 in every slot, checks the word headers, and fails on
that mutant (run mutants-03).

The sign-off's equivalence check of the top's RTL against its netlist
decided 13,865 of its 13,895 compare points by proof in run release-09.
The other 30, in the tracker's stage-2 power registers
(``u_tracker.s2_pow_high``), rest on 20,000 random cycles. The same check
of the partition left 204 of 25,290 compare points, in the multiply
cells' products, to random cycles. The project's own equivalence check
(``make part-final-equivalence``, a step of ``make signoff``) proves the
routed partition netlist equal to the RTL with every point decided, and it
was seen to fail on a copy of the netlist with one NAND gate turned into
a NOR. The top has no such proof, because that check takes one clock and
one reset.

The hold margins at the fast corner are thin. The worst hold slack in run
release-09 is +0.087 ns at the top and +0.080 ns in the partition, and
flat timing across the hierarchy gives +0.080 ns, the partition's own
path (+0.052 ns at ``xeng_top8``). Hold uncertainty that
the chip's timing adds to the block's 50 ps comes out of this margin. The
skew between ``clk`` and ``s_axi_aclk`` does not, since the paths between
the two clocks carry 0.5 ns of their own (section 4).

Flat timing of the layout in use gives +0.285 ns of setup in ``func``
and +1.790 ns in ``shift``, where ``test_mode`` takes ``rst_n`` straight to
every register within the bound of 9.615 ns, here into the export logic of
``u_part3`` (run release-09). The partition's timing view holds only the
setup of its reset synchronizer at ``rst_n``, so the top's sign-off and
the hand-off read-back, which time the partitions by their views, do not
see the partition's reset tree in ``shift``, 5.6 ns from the pin at the
slow corner. The top's layout holds the core reset's paths to the
partition pins to 3.0 ns for that reason, and a chip that times the block
by its views must take the same allowance. The top's worst setup path is
the autocorrelation queue's, from ``u_auto_queue.active`` into
``u_auto_queue.link_data[23]``.

Global routing of the top does not start at zero overflow. It ends its
rounds with 34 tracks over the adjusted capacity (run release-09),
against 47 in release 1.1, and detailed routing ends with no violation.
The partition's ends with none. The gcells of the top's remaining overflow were not mapped in this
release.

The autocorrelation queue's link registers that stand in the channel lie
up to 976 um of wire from the nearest spare cell (run release-09; section
10 gives release 1.2's figures).

12. Eight-cell derivative
=========================

The derivative is the same RTL built with ``CELLS=8`` (``make signoff8``).
Each partition holds eight multiply cells and keeps up with five channels
at 8 bits, where the released block keeps up with three. Its ports,
clocks, modes, port budgets, memories and kit wrappers are those of the
released block, and so are its module and macro names, ``xeng_top`` and
``xeng_part``. Its levels are ``xeng_part8`` and ``xeng_top8``, built in
``build/xeng_part8`` and ``build/xeng_top8``.

The derivative was signed off in run signoff8-03, on the partition of run
part8-01 and the top of run top8-01 with the channel strap of run
signoff8-01. The top was then rebuilt in run overflow8-01, where the
tracker SRAM's share of the routing capacity ends at the channel's lower
edge and one more spare group lies above the top tracker SRAM (run
spares-02), and passed its whole sign-off again. The hand-off views are
written from that layout. The outline and the pins are those of run
signoff8-03. Each figure below names its run.

12.1 Registers and throughput
-----------------------------

The register map is that of *Agate-XENG interface*, section 6. Only the
values that follow from ``CELLS`` differ between the builds, as listed
below. ``INFO`` is the one place where a chip can tell the builds apart
at run time, because every name inside the block is the same.

.. table:: Register values of the two builds

   =======  ======  ================================  ==============  ==============
   Address  Name    Value                             Released        Derivative
   =======  ======  ================================  ==============  ==============
   0x1C     INFO    bits 3:0 CELLS, bits 7:4 CAPMAX   ``0x00000036``  ``0x00000058``
   0x18     CAP8    reset value                       3               5
   0x18     CAP8    largest value accepted            3               5
   =======  ======  ================================  ==============  ==============

A write of ``CAP8`` above the build's CAPMAX gets SLVERR and leaves the
register unchanged. Software meant for both builds reads ``INFO`` and takes
the limit for ``CAP8`` from its bits 7:4.

With eight cells a partition's block takes ``960 + 180 k`` cycles for
``k`` channels at 8 bits, which is 1,860 of the 2,048 cycles of input at
``k = 5`` (*Agate-XENG plan*, section 3.2). The sign-off bench of both
derivative levels measures 8.0 cycles a beat on the workload and on the
worst arrangement of boundaries, with five 8-bit channels a partition in
the output (run signoff8-03).

12.2 Outline and pins
---------------------

The derivative's partition keeps the released width of 2178.72 um and is
49.14 um taller, and the top is taller by twice that, once for each row of
partitions. The channel keeps its width. The outline is compared below
with the released block, in the block's own coordinates.

.. table:: Outline of xeng_top8 against xeng_top

   ==============================  ===================================  ===================================  ==========================
   Item                            Released (release-07)                Derivative                           Change
   ==============================  ===================================  ===================================  ==========================
   die                             0, 0 to 5169.12, 2646.00 um          0, 0 to 5169.12, 2744.28 um          98.28 um taller
   core                            10.08, 11.34 to 5159.04, 2634.66 um  10.08, 11.34 to 5159.04, 2732.94 um  98.28 um taller
   partition die                   2178.72 x 1292.76 um                 2178.72 x 1341.90 um                 49.14 um taller
   south row, ``u_part2`` and      x 782.40 and 2980.32, y 11.34 um     x 782.40 and 2980.32, y 11.34 um     none
   ``u_part3``
   north row, ``u_part0`` and      x 224.64 and 2422.56, y 1341.90 um   x 204.96 and 2402.88, y 1391.04 um   19.68 um west, 49.14 um up
   ``u_part1``
   channel between the rows        y 1304.10 to 1341.90 um              y 1353.24 to 1391.04 um              49.14 um up, width kept
   keep-out                        x 4639.68 to 5169.12,                x 4620.00 to 5169.12,                549.12 um square, lower
                                   y 2116.56 to 2646.00 um              y 2195.16 to 2744.28 um              edge 78.60 um up
   ==============================  ===================================  ===================================  ==========================

The pins of the derivative's top are listed below, with the centres of
their shapes in both LEF views and the move from the released position.
Every pin keeps its edge, layer and the shape of section 2. The west and
east groups move up with the channel, and the north group stands on the
raised north edge. The hand-off's pin check reads this table for
``xeng_top8`` (section 9.2).

.. table:: Pin sides of xeng_top8

   ========================================  =============  ======  ===========================  ===========================  ============================  ==============
   Ports                                     Edge           Pins    Released (release-07)        Derivative                   Move                          Layer
   ========================================  =============  ======  ===========================  ===========================  ============================  ==============
   ``in_*``                                  west           259     y 1313.76 to 1987.44         y 1357.44 to 2061.36         +43.68 to +73.92 in y         Metal3
   ``clk``, ``rst_n``                        west           2       y 1307.04 and 1305.36        y 1355.76 and 1354.08        +48.72 in y                   Metal3
   ``out_*``                                 east           66      y 1367.52 to 1532.16         y 1417.92 to 1572.48         +50.40 to +40.32 in y         Metal3
   ``s_axi_*``, ``scan_*``, ``test_mode``    north          110     x 11.52 to 213.12            x 11.52 to 193.92            +98.28 in y with the edge,    Metal2, Metal4
                                                                                                                              east end 19.20 west
   ``VDD``, ``VSS``                          west and east  70, 72  34 and 35 a net and edge,    35 and 36 a net and edge,    +18.90 in y                   TopMetal2
                                                                    first at y 66.14 and 28.34   first at y 85.04 and 47.24
   ========================================  =============  ======  ===========================  ===========================  ============================  ==============

The order of the pins within a group is the pin placer's and differs
between the builds. The north group holds 55 pins on Metal2 and 55 on
Metal4, against 57 and 53. The TopMetal2 straps start 38.9 um above the
core edge, against 20.0 um, so that one of them lies inside the channel.
They keep the pitch of 75.6 um for each net, and the supply pins of
section 3 stand at both ends of every strap. On the east edge the pins
of seven ``VDD`` and seven ``VSS`` straps lie beside the keep-out.

The partition's pins keep their edges, layers and x positions. Its
signal pins stand on the north edge at y 1341.54 um against 1292.40 um,
and its TopMetal1 straps cross the taller block at the same x positions.
The pin check reads its abstract against the table *Partition pin sides*
of section 2.

12.3 Hand-off views
-------------------

``make handoff CELLS=8`` writes the views of section 9, made in the same
way, into ``build/handoff_cells8/``. Their file names carry the level,
``xeng_top8`` or ``xeng_part8``, so that no view of the derivative can be
taken for a released one, as listed below.

.. table:: Hand-off files of the derivative

   ==============  ===========================  =========================================================
   View            File                         Example
   ==============  ===========================  =========================================================
   GDS             ``LEVEL.gds``                ``xeng_top8.gds``
   LEF             ``LEVEL.lef``                ``xeng_part8.lef``
   Liberty, func   ``LEVEL_CORNER.lib``         ``xeng_top8_slow_1p08V_125C.lib``
   Liberty, shift  ``LEVEL_shift_CORNER.lib``   ``xeng_part8_shift_fast_1p32V_m40C.lib``
   netlist         ``LEVEL.v``                  ``xeng_top8.v``, ``xeng_part8.v``
   SPEF            ``LEVEL_CORNER.spef``        ``xeng_part8_typ_1p20V_25C.spef``
   SDC             ``LEVEL.MODE.sdc``           ``xeng_top8.func.sdc``
   checksums       ``SHA256SUMS``               the 28 views
   ==============  ===========================  =========================================================

The names inside the views are those of the released block, except the
Liberty library and the SDC title, as listed below.

.. table:: Names inside the derivative's views

   ==================  ==========================================  =====================================================
   Name                View                                        Value
   ==================  ==========================================  =====================================================
   module              netlist, SPEF ``*DESIGN``                   ``xeng_top``, ``xeng_part``
   macro, top cell     LEF ``MACRO``, GDS                          ``xeng_top``, ``xeng_part``
   cell                Liberty ``cell``                            ``xeng_top``, ``xeng_part``
   library             Liberty ``library``                         the file's name, such as ``xeng_top8_slow_1p08V_125C``
   title               first lines of the SDC header               ``xeng_top8.func.sdc``, ``xeng_top8 constraints``
   database            SDC header                                  ``build/xeng_top8/final.odb``
   ==================  ==========================================  =====================================================

The library name carries the level because it is the one name inside a
timing view that a chip's timing session lists, so a derivative view read
by mistake shows in the session's library list and reports. The
partition's functional views are the copies of its own flow's views, as
in section 9, with only the library line changed. The top's flow read them
under the library name ``xeng_part_CORNER``. ``make handoff`` fails when a
timing view's library is not named as its file, and when the folder holds
a view file that is none of the build's views, such as one left from the
derivative's earlier views under the module's name. ``make handoff-check``
repeats the library check on the views that it reads, and ``make
handoff-check-negative`` sees it fail on a partition view that carries
the other build's library name.

The chip instantiates ``xeng_top`` as it does the released block, so a
released and a derivative view of the same kind cannot be read into one
session. A chip that takes the derivative reads every view from
``build/handoff_cells8/`` and checks ``INFO`` at bring-up.

12.4 Timing, power and supply
-----------------------------

The derivative's figures differ from the released block's as listed below
(run signoff8-03).

.. table:: Derivative against the released block

   ====================================  ======================  ======================
   Item                                  Released (release-07)   Derivative
   ====================================  ======================  ======================
   setup, func, slow corner              +0.820 ns               +0.645 ns
   hold, fast corner                     +0.077 ns               +0.097 ns
   flat timing, func, setup and hold     +0.819, +0.046 ns       +0.645, +0.067 ns
   flat timing, shift, setup and hold    +0.542, +0.046 ns       +1.806, +0.067 ns
   window at the clock pins, fast        0.721 ns trailing,      0.728 ns trailing,
   corner                                0.699 ns leading        0.704 ns leading
   power at the workload                 154.9 mW; 127.1 mW      165.1 mW; 138.2 mW
                                         (power-03)              (power-03)
   partition's power at its workload     26.68 mW; 20.93 mW      28.89 mW; 23.52 mW
                                         (power-03)              (power-03)
   static IR drop of the top             0.294 %; 0.227 %        0.288 %; 0.246 %
                                         (power-03)              (power-03)
   ====================================  ======================  ======================

The power is the sign-off's figure for the workload run of the top's
bench in ``func`` at the typical corner (1.20 V, 25 C), 165.059 mW in run
overflow8-01 (164.607 mW in run signoff8-03), of which 146.3 mW falls in
the partitions and SRAMs. It
counts each partition with the power of the partition's own workload run,
and leaves out glitch power, because the activity comes from a run without
cell delays. The top's IR drop is that of the same run, with ideal
supplies at the 70 ``VDD`` and 72 ``VSS`` pin shapes.

The flow's own sessions on the derivative's final database read the top's
output hold lower than the sign-off does: +0.053 ns at ``out_data[50]`` at
the fast corner and +0.141 ns at the slow corner, where the sign-off reads
+0.153 ns (at ``s_axi_bresp[0]``) and +0.433 ns. The difference lies within
the spread between the early and late clock arrival at the reference
register of the ``core_clk`` budgets (125 ps at the fast corner, 297 ps at
the slow corner), which the layout program and the open timer take at
different arrivals. The hand-off views read back +0.150 ns and +0.376 ns, and
the read-back accepts the difference to the flow as explained (run
signoff8-03). Every path that does not end at an output agrees within
1 ps.

12.5 Known limitations
----------------------

The derivative shares the limitations of section 11 that do not depend on
the layout: the equivalence points left to random cycles (272 of the
partition's 26,118 and 30 of the top's 13,887 in run signoff8-03), the
top's mutant survivors, and the IR check's treatment of current that
crosses a partition. Its own are the following.

The hold margins are thin, +0.067 ns in the partition (run signoff8-03)
and +0.049 ns at the top (run overflow8-01).

Global routing of the top ends with 79 tracks of overflow, all of it on
the exit of the west column beside the tracker macros, where the
distributor's chain FIFOs were placed (run overflow8-01). Detailed routing
ends with no violation.

The worst arrangement of boundaries found takes 2,046 of a block's 2,048
cycles with eight cells and carries nothing into the next block. The
worst two-block sequence and the consecutive-block case, which holds an
export in 8 blocks of 16, each measure 8.0 cycles a beat (*Agate-XENG
plan*, section 3.3).

The export overlap check bounds the gap between two runs of a bank at
5 output cycles and does not see the run queue (*Agate-XENG design
review*, section 6.5).

The flow's constraints, which leave ``scan_en`` free, read -0.507 ns on
the ``scan_en`` paths of the placed top, 26 ps beyond 5 % of the period.
Each mode's constraints read +0.301 ns and +2.522 ns there (run top8-01).

The module and macro names are those of the released block, so only the
file names, the Liberty library names, the folder and ``INFO`` tell the
derivative apart (section 12.3).
