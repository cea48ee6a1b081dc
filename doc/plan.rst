.. ----------------------------------------------------------------------
.. plan.rst
.. Specification, floorplan and clocking of Agate-XENG
.. ----------------------------------------------------------------------

==================
Agate-XENG plan
==================

1. Design
=========

Agate-XENG is the cross-correlation engine of one correlator chip. It takes
64 frequency channels of 16 signal paths, forms the 120 cross-products of
every channel in four identical partitions, and exports block floating point
accumulators at the end of each integration. It is a port of the sky130
design to IHP SG13G2, designed for 104 MHz at the slow corner (1.08 V, 125 C).
Only the kit wrappers of the memories and clock gates differ between the two
kits.

The design is built from the units below.

.. table:: Units

   =========  ==============  ===============================================  ==============================
   Unit       Level           Function                                         Storage
   =========  ==============  ===============================================  ==============================
   ingress    top             input register, channel counter, framing check   flip-flops
   tracker    top             tracked power and autocorrelation per channel    four 2P 512x32
                              and path
   requant    top             mode and gain of each channel at its boundary,   flip-flops
                              4-bit and two-plane 8-bit samples
   distrib    top             descriptors and sample words onto two chains     flip-flops
   merger     top             two export chains and the autocorrelation path   output FIFO
                              into the 64-bit output
   regs       top             AXI4-Lite slave, configuration and status        flip-flops
   partition  ``xeng_part``   sample buffers, operand registers, multiply      two 1P 256x64, two 2P 1024x32
              (four copies)   cells, accumulate banks, export stage
   =========  ==============  ===============================================  ==============================

What is seen at the ports and registers is specified in *Agate-XENG
interface*. This plan gives the structure, sizes, floorplan, clocking
and verification behind it.

2. Names
========

The names below are used by the RTL, the constraints, the flow and the
sign-off configuration, and must not change.

.. table:: Fixed names

   ==========================  ==============================================================
   Item                        Name
   ==========================  ==============================================================
   top module and level        ``xeng_top``
   partition module and level  ``xeng_part``, instances ``u_part0`` to ``u_part3``
   core clock                  ``core_clk`` on port ``clk``, 9.615 ns
   AXI clock                   ``axi_clk`` on port ``s_axi_aclk``, 19.23 ns
   resets                      ``rst_n`` (core) and ``s_axi_aresetn`` (AXI), active low
   modes                       ``func`` and ``shift``
   top port prefixes           ``in_`` (west), ``out_`` (east), ``s_axi_``, ``scan_`` and
                               ``test_mode`` (north)
   partition port prefixes     ``smp_in_``, ``smp_out_``, ``exp_in_``, ``exp_out_``, ``scan_``,
                               and ``clk``, ``rst_n``, ``test_mode``
   sizing parameter            ``CELLS`` of ``xeng_part``, 6 (see 3.2)
   ==========================  ==============================================================

3. Data path and throughput
===========================

3.1 Input and tracker
---------------------

A beat carries one channel-sample of 16 paths. Beats average one per 8 cycles,
so a spectrum of 64 channels takes 512 cycles and a block of four spectra takes
2048 cycles. All rates below are budgeted against these 2048 cycles.

The tracker keeps two 32-bit words per channel and path. Each 512x32 macro
holds 64 channels of 8 paths, so a beat costs 8 read-modify-write operations in
each macro, one per cycle. The tracker is therefore exactly as fast as the
average input, and it can never make up lost cycles. Every stage after it is
sized so that it never stalls the tracker while the partitions keep up.

3.2 Partition compute
---------------------

Partition ``p`` receives the channels ``c`` with ``c mod 4 = p``, as local
channel ``c div 4``. Its two sample buffers work in ping-pong, so the
distributor writes one block of 16 channels into one buffer while the cells
read the other.
At 8 bits a block fills a 256x64 buffer exactly (16 channels, 4 spectra, 256
bits).

A multiply cell forms one complex product per cycle. The 120 baselines of one
channel-sample take ``120 / CELLS`` cycles at 4 bits, and four times as many at
8 bits, because an 8-bit product is built from four plane products. The cells
sum the four spectra of a baseline into one update. The operand registers hold
the four samples of all 16 paths of one channel (1024 bits) and are
double-buffered, so the next channel loads while the current one computes.

The block times and the cap on 8-bit channels follow in the table below, for
``k`` channels of 16 at 8 bits.

.. table:: Block time of a partition

   =====  ================  ===  ================  ======================
   CELLS  Cycles a block    Cap  Cycles at cap     Spare of 2048 cycles
   =====  ================  ===  ================  ======================
   8      960 + 180 k       5    1860              188 (9 %)
   6      1280 + 240 k      3    2000              48 (2 %)
   =====  ================  ===  ================  ======================

With 8 cells a sixth 8-bit channel would need 2040 cycles, which leaves 8 cycles
for channel changes, bank pipeline fill and export stalls, so the cap is 5.
``CELLS`` is 6. The first synthesis of the partition gave 26,179 cells with
six cells and 28,011 with eight (run part-02), and six is the nearer to the
planned 17,000. The cap is then 3 channels at 8 bits, and the workload run
measures 8.0 cycles a beat with it.
``CELLS`` is even, so that each of the two accumulate banks serves ``CELLS/2``
cells and exactly 60 baselines. A bank takes one update per cycle, and the
updates of its cells are spread over cycles by staggered starts.

3.3 Exports
-----------

Integration boundaries are staggered by channel (section 6), so at most four
channels reach a boundary in one block, one in each partition, and they are at
least four channel slots apart. A boundary channel sends the old value of each
of its 120 accumulators to export on its first update of the new integration,
so each bank sends a run of 60 words at the rate of the channel's own
computation.

The export stage of a partition holds one 32-word FIFO per accumulate bank. The
partition reserves a FIFO slot when it issues an update that exports, and stops
its cells while either FIFO has all 32 slots reserved, so an update never waits
inside the bank pipeline. A FIFO holds less than one run, so at most two runs
of a bank are in flight, and the stage keeps the channel information of two
runs. A round robin takes one word a cycle onto the chain from the word that
arrives from the upstream partition and from the two FIFOs in turn. The merger
serves the autocorrelation words first and then the north and south chains in
turn, and the output takes one word a cycle.

The rates of one bank FIFO that follow from this are listed below, in words a
cycle, for a partition whose two FIFOs both hold words.

.. table:: Export rates of a bank FIFO

   =================================================================  =========  =========
   Rate                                                               CELLS = 8  CELLS = 6
   =================================================================  =========  =========
   fill by a 4-bit boundary channel                                   1          3/4
   fill by an 8-bit boundary channel                                  1/4        3/16
   drain with the partition alone on the output                       1/2        1/2
   drain with the other chain exporting                               1/4        1/4
   drain of the second partition of a chain while the first exports,  1/6        1/6
   other chain exporting
   drain of the first partition of a chain while the FIFOs of the     1/12       1/12
   second hold words, other chain exporting
   =================================================================  =========  =========

A 4-bit burst issues its last update once 28 words of each bank have left (60
words into 32 slots). A burst that fills its FIFOs before it ends therefore
holds the cells for about ``28 / d`` cycles less its own length of 60 cycles (80
with 6 cells), where ``d`` is the drain rate. The export holds of a 4-bit burst
are listed below.

.. table:: Export holds of a 4-bit boundary burst, in cycles

   ===========================================================  =========  =========
   Arrangement                                                  CELLS = 8  CELLS = 6
   ===========================================================  =========  =========
   partition alone on the output                                0          0
   other chain exporting                                        52         32
   second partition of a chain, the first exporting at 8 bits,  108        88
   other chain exporting
   first partition of a chain, the second exporting at 8 bits,  below 276  below 256
   other chain exporting
   the same, simulated in the worst-arrangement run             186        143
   ===========================================================  =========  =========

The rates and the first four holds are arithmetic on the RTL, not simulation. At 8 cells
the second and third holds lie within one cycle of the holds seen in
simulation. The fourth is a bound, since the 8-bit export of the second
partition ends before the burst has left. In the worst arrangement the burst of
``u_part0`` starts 107 cycles (141 with 6 cells) into the 8-bit export of
``u_part1``, while ``u_part3`` exports on the south chain. The testbench's
worst-arrangement case holds that arrangement at ``K = 16``.

The block times with these holds are listed below.

.. table:: Block time with export holds

   =====  ============  ==========  ===============  =====================
   CELLS  Block at cap  Worst hold  Block with hold  Longest block of the
                                                     workload run
   =====  ============  ==========  ===============  =====================
   8      1860          186         2046             1928
   6      2000          143         2143             2027
   =====  ============  ==========  ===============  =====================

The ingress holds the first beat of a block until each partition has freed a
sample buffer, which a partition does when it loads its local channel 15. A
block can therefore overrun 2048 cycles by about the time of its last two
channels, less some 20 cycles, without stopping the input, and the next block
makes the overrun up from its spare. This allowance is arithmetic, not simulation. The
block times are simulated, and both the workload run and the worst-arrangement
run measure 8.000 cycles a beat at both cell counts.

What a block carries into the next one follows from the time at which the
partition frees its buffer. Local channel 15 loads 9 cycles after channel 14
starts when it is at 4 bits (17 at 8 bits), so the buffer is freed the time of
channels 14 and 15 less 9 cycles before the partition's block ends: 111 cycles
with 8 cells and 151 with 6 when both are at 4 bits. A channel takes
``480 / CELLS`` cycles at 4 bits and four times as long at 8 bits. The carry
into the next block is listed below.

.. table:: Carry of a block with the worst hold into the next block

   ==========================================  ==================  ==================
   Quantity                                    CELLS = 8           CELLS = 6
   ==========================================  ==================  ==================
   block with the worst hold                   2046                2143
   buffer freed, cycles after the block start  1935                1992
   first beat of the next block needs it at    2048                2048
   lateness carried into the next block        0                   95
   spare of the next block at cap              188                 48
   blocks until the partition is on time       0                   2
   further hold in the next block that would   over about 299      over about 105
   stop the input, channels 14 and 15 at
   4 bits
   ==========================================  ==================  ==================

With 8 cells nothing carries over, because the worst block ends before the
next one is buffered. With 6 cells the next block starts 95 cycles late and
makes up 48 cycles a block. A second hold of more than about 105 cycles in the
next block of the same partition would stop the input, against about 299
with 8 cells, above the bound of 276 on any hold. These two thresholds are
arithmetic, not simulation.

Which hold can follow the worst one in the same partition follows from the
start times of the two channels. A channel's mode is chosen at its
integration boundary and kept for K blocks, and at ``K = 16`` the boundary
channel of each partition moves on by one local channel a block, that of
``u_part1`` four local channels after that of ``u_part0``. With 6 cells the
burst of ``u_part0`` at local channel ``c`` starts about ``80 c + 240 n0``
cycles into the partition's block, where ``n0`` is the count of 8-bit
channels ahead of it, and the 8-bit export of ``u_part1`` at local channel
``c + 4`` about ``80 (c + 4) + 240 n1`` cycles in. Their offset,
``240 (n0 - n1) - 320``, takes only the values -80, 160 and 400 (with 8
cells ``180 (n0 - n1) - 240``: -60, 120 and 300). Only 160 (120) lies inside
the 8-bit export, which lasts 320 cycles (240): that is the worst
arrangement, simulated at 141 (107). Where the burst's channel is one of
local channels 12 to 15, the export's lies in the next turn of local
channels and the offset is ``960 + 240 (n0 - n1)``, at least 480 with the
cap of 3, outside the export; with 8 cells it can be 180, where the 188
spare cycles leave no carry. In the next block both boundary channels are
one on. The burst's channel of the block before was at 4 bits and the
export's at 8, so the offset falls by their difference, 240 cycles (180),
to -80 (-60): the next burst of the same partition starts before the 8-bit
export of its neighbour. The modes chosen at the next boundaries do not
move it, since they are those of the burst and the export themselves. The
worst two-block sequence is therefore the worst block followed by this
one; the block before the worst one, at the offset 400 (300), meets an
export that has ended. The same holds for ``u_part2`` and ``u_part3`` on the
south chain.

The worst-arrangement case of the testbench (``worst_boundaries``) runs this
sequence: its tables put the next local channel of ``u_part0`` at 4 bits,
with the same count of 8-bit channels ahead, and that of ``u_part1`` at 8
bits. With temporary probes in the simulator (run blocks-02), ``u_part0``
held its cells for 135 cycles in the worst block and 5 in the next with 6
cells, and for 165 cycles and none with 8 cells, counting holds of more
than 4 cycles. The carry of 95 cycles thus meets a second hold of 5 cycles
against the threshold of about 105, and both runs measure 8.000 cycles a
beat.

A partition exports at 8 bits in at most CAPMAX blocks of 16, and the 8-bit
counts that set the worst arrangement cannot recur in the same partition in
the next block, so no run of 16 blocks can repeat the worst arrangement in
each. The consecutive-block case of the testbench (``worst_sequence``) runs
34 blocks at ``K = 16``, 18 of them exporting, with a 4-bit burst held
behind an 8-bit export on its chain in 8 blocks of every 16, as many as the
caps allow.

With 8 cells a partition finishes its block 188 cycles before the next one is
buffered, so the run of its local channel 15 has left before the run of local
channel 0 of the next block starts. Two runs of a bank are then in flight
together only while the output is held, and the export overlap case holds it
for that reason.

The export volumes are listed below.

.. table:: Export volume

   =======================================  ============================  ===================
   Quantity                                 Figure                        Buffer
   =======================================  ============================  ===================
   burst of a 4-bit boundary channel        120 words in 60 cycles (80    two 32-word FIFOs
                                            with 6 cells)                 a partition
   burst of an 8-bit boundary channel       120 words in 240 cycles (320  same
                                            with 6 cells)
   tracker autocorrelations of a boundary   16 words in 8 cycles          32-word FIFO
   beat
   boundary beats of one block              at least 13 channels, 104     FIFO empty between
                                            cycles, apart                 them
   average exports a block                  4 x 120 + 4 x 16 = 544 words  output takes 2048
   exports an integration                   64 x (120 + 16) = 8704 words
   =======================================  ============================  ===================

The autocorrelation words leave the tracker at two words a cycle, so they pass
their own FIFO and a registered path along the channel to the merger.

The latencies that *Agate-XENG interface*, section 8, bounds follow from
these figures, with the output free, CAP8 at most CAPMAX, and the bounds on
the hold (276 cycles with 8 cells, 256 with 6) in place of the simulated
holds. They are arithmetic, not simulation.

.. table:: Latency bounds, in cycles of ``clk``

   ================================================================  =========  =========
   Part                                                              CELLS = 8  CELLS = 6
   ================================================================  =========  =========
   block before, still computing at the block's last beat: block     120        240
   with the bound hold less 2016 cycles of input from the
   partition's first beat of the block
   the block's own computation with the bound hold, which issues     2136       2256
   every export of its boundaries
   words left in the bank FIFOs (64 a partition) and the block's     640        640
   autocorrelations (64), at no less than one word every two
   cycles
   pipelines from the ingress to the sample buffers and from the     200        200
   FIFOs to ``out_data``, allowed
   last word of a block after the beat that completes it             3096       3336
   ENABLE seen by the core after the write's response                3          3
   zero beats to the end of the block, at most 255 at 8 cycles       2040       2040
   the block's words, as above                                       3096       3336
   16 quiet cycles, the idle flags' lag and BUSY's synchronizer      25         25
   BUSY reads 0 after the response of the write that clears ENABLE   5164       5404
   ================================================================  =========  =========

The interface rounds these up to 4,096 and 6,400 cycles for both cell
counts.

4. Number formats
=================

The widths follow the rules of "Implementation and simulation of basic
mathematical operations in FPGAs", section II.3 (Result word width). A sum of
an N-bit and an M-bit word, N at least M, needs N + 1 bits, and a product
needs N + M bits. Where the range of the operands is known, the width of that
range is used, as section II.4 (Fixed-point operation steps) of the same
article does, and it is never more than the rule gives.

The formats and their derivation are listed below. ``u`` is the update of one
baseline, the sum over the four spectra of a block.

.. table:: Word widths

   ===============================  ==========================  ============  ========
   Quantity                         Range                       By the rule   Used
   ===============================  ==========================  ============  ========
   input sample (re, im)            -128 to 127                 8             8
   4-bit sample                     -7 to 7                     4             4
   4-bit product                    -49 to 49                   4 + 4 = 8     7
   4-bit product component          -98 to 98 (two products)    7 + 1 = 8     8
   4-bit update                     -392 to 392 (four spectra)  8 + 2 = 10    10
   cell operand (plane)             -8 to 15                    5             5
   plane product component          -450 to 450                 2 x 5 + 1     10
                                    (15 x 15 x 2)               = 11
   8-bit product component          magnitude up to 32768       2 x 8 + 1     17
                                    (256 hh + 16 (hl+lh) + ll)  = 17
   8-bit update                     magnitude up to 131072      17 + 2 = 19   19
   accumulator mantissa             -8191 to 8191               14            14
   accumulator exponent ``e``       0 to 15                     4             4
   autocorrelation                  0 to 2^31                   32            32
   ===============================  ==========================  ============  ========

The 8-bit sample is held as a signed high plane and an unsigned low plane
(``x = 16 h + l``). The low plane runs to 15, which a signed 4-bit operand
cannot hold, so every cell operand is 5 bits signed, with the high plane
sign-extended and the low plane zero-extended.

The autocorrelation adds at most 4 x 16384 samples of at most 2^15, so it
reaches 2^31 and fits 32 unsigned bits. This sets the longest integration at
16384 blocks.

5. Accumulation
===============

Each accumulator holds a real and an imaginary 14-bit mantissa and a shared
4-bit exponent ``e``. Its value is ``m x 2^(e + 5 mode)``, where ``mode`` is 1 for
8-bit integrations and 0 for 4-bit ones. Every integration starts at ``e = 0``.
The offset of 5 in 8-bit mode lets an 8-bit integration reach
8191 x 2^20, above the largest sum of 2^31 that 16384 full-scale blocks can
give.

An update is aligned to the accumulator by a right shift of ``s = e + 5 mode``
and added to both mantissas. The aligned update is at most 392 at 4 bits and
131072 / 2^5 = 4096 at 8 bits, so a sum never exceeds 8191 + 4096 and one
halving always brings it back in range. When either sum leaves -8191 to 8191,
both sums are halved and ``e`` rises by one. An overflow at ``e = 15`` saturates
the accumulator (``e = 15`` with both mantissas at -8192, a code that does not
arise otherwise), and it then stays saturated until it is exported.

The shift truncates, and a 14-bit dither is added before it. The dither is the
block number, bit-reversed, and it is added at the weight of the most
significant discarded bit. An aligned update then rounds up with a probability
equal to its discarded fraction. For ``s`` up to 14, a constant update aligned
over any ``2^s`` consecutive blocks adds up exactly to its true sum. Without it, small updates are lost
once the exponent has grown (*Agate-XENG design review*, finding S1). The
exact rule is given in *Agate-XENG interface*, section 5.4.

The accumulate loop is the one single-cycle loop of the design. An update to
the same accumulator may follow on the next cycle, so bypass, alignment, add,
overflow detection and halving must close in one cycle of 9.615 ns at the slow
corner.

6. Integrations, boundaries and export
======================================

An integration is ``K`` blocks (``INTEG_BLOCKS``, 16 to 16384). Boundaries are
staggered by slot. Local channel ``l`` of partition ``p`` has the slot
``s = (l - 4 p) mod 16``, and its boundaries lie ``floor(s K / 16)`` blocks after
those of slot 0. The four channels of a slot are local channel ``(s + 4 p) mod
16`` of each partition, so the partitions reach them four channel slots apart
in their processing order. In the input stream their beats lie at least 13
channels apart.

At a boundary a channel takes its new mode and gain from the requantizer. The
first update of each accumulator in the new integration reads the old value,
sends it to export and writes the update as the new value. The tracker sends
the channel's 16 autocorrelations in the same way. The first integration of a
stream is exported only for slot 0, since for every other slot it is partial.
Slots, boundaries and sequence numbers are specified exactly in *Agate-XENG
interface*, section 5.1.

The output word carries the kind, channel, baseline or path, mode, gain,
saturation flag, sequence number and the 32-bit value. The order of words
between channels, baselines, partitions and kinds is free.

7. Memories
===========

7.1 Macros
----------

The design uses the 20 macros listed below. Clock to output is the slow-corner
figure over the Liberty table's range of input slew and load.

.. table:: Memory macros (IHP SG13G2)

   ==================================  =====  ================================  ==================  ===============
   Macro                               Count  Use                               Size (um)           Clock to output
   ==================================  =====  ================================  ==================  ===============
   RM_IHPSG13_2P_1024x32_c2_bm_bist    8      accumulate banks, 2 a partition   685.49 x 385.37     7.41 to 7.71 ns
   RM_IHPSG13_1P_256x64_c2_bm_bist     8      sample buffers, 2 a partition     784.48 x 118.78     5.15 to 5.46 ns
   RM_IHPSG13_2P_512x32_c2_bm_bist     4      tracked power (2) and             685.49 x 219.77     6.56 to 6.86 ns
                                              autocorrelation (2), 8 paths
   ==================================  =====  ================================  ==================  ===============

Read data of every macro is captured in a flip-flop at the macro's pin edge,
with no logic in front of it. At 7.71 ns this leaves about 1 ns for the wire,
5 % derate, 0.3 ns uncertainty and setup. All signal pins of these macros lie
on one long edge. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST ports are
tied off.

On sky130 the wrappers build the 1024x32 bank from two 1RW+1R 512x32 macros,
the 256x64 buffer from two 1RW+1R 256x32 macros side by side, and the 512x32
from one 1RW+1R 512x32. Every wrapper has a read latency of one cycle.

7.2 Bank pipeline
-----------------

An accumulate bank reads on one port and writes on the other. Its pipeline has
the four stages below, and it never stalls.

.. table:: Bank pipeline

   =====  ==============================================================================
   Stage  Work
   =====  ==============================================================================
   A0     update registered, read address presented
   A1     macro read, data captured at the macro's pins, bypass address compares
   A2     bypass select, alignment with dither, add, overflow, halving or saturation
   A3     result written through the second port, landing on the fourth edge
   =====  ==============================================================================

The macro has no read-write conflict handling. The bypass therefore covers
every earlier update to the same address whose write has not landed before the
later update's read, up to three updates back, including a read and a write on
the same edge. The bypass selects come from address compares made one stage
earlier, so that A2 holds only a registered select in front of the loop. A
bank holds 960 words (16 channels of 60 baselines) of its 1024.

8. Partition interfaces and chains
==================================

The partitions form two chains, ``u_part0`` then ``u_part1`` in the north row and
``u_part2`` then ``u_part3`` in the south row. Each chain has a sample chain and
an export chain.

* The sample chain is 32 bits wide and has no backpressure. A partition takes
  the words addressed to it and forwards the rest one cycle later. The
  distributor starts a block in a partition only when that partition's free
  flag, returned up the chain, shows that its buffer is free.
* The export chain is 57 bits wide, with a registered valid/ready handshake and
  a two-entry skid buffer at every hop. Each partition merges its own exports
  into the stream from upstream. The first partition of a chain has its
  ``exp_in_valid`` tied low.

Every partition port is registered inside the partition, so a hop between two
partitions is flop to flop across the channel. Ports, word formats and flags
are specified in *Agate-XENG interface*, section 9.

9. Floorplan
============

9.1 Utilization
---------------

Utilization is defined for both levels as

   U = (standard-cell area + the level's own macro area) /
   (core area - hardened partitions - keep-out)

and is 53 % at both levels. It is measured on the routed design by
``scripts/check_floorplan.py``.

9.2 Basis of the dimensions
---------------------------

Both outlines are derived from the cell areas of the synthesized netlists,
with every flop counted as its scan twin and an allowance for the clock tree
and repair. The floorplan scripts of both levels apply the formulas of 9.3 and
9.4 to the netlists.

The first derivation used the estimates of 17,000 cells a partition and 12,000
at the top, at 26 um2 a cell. The first synthesis of the partition came out
larger, because flops hold 69 % of its cell area (the double-buffered operand
registers with their rotating copy, and the 64-word export stage), so the
measured areas replaced the estimates. The outlines of both derivations are
compared below.

.. table:: Outlines from the estimates and in use

   =========  ======================  ======================  ==========================
   Level      From the estimates      In use                  Run
   =========  ======================  ======================  ==========================
   partition  1954.56 x 1146.60 um    2178.72 x 1292.76 um    part-02, routed in part-04
   top        4694.88 x 2354.94 um    5169.12 x 2646.00 um    top-06
   =========  ======================  ======================  ==========================

The inputs of the derivation in use are listed below.

.. table:: Inputs of the derivation

   =====================================  ======  ==========================================
   Input                                  Symbol  Value
   =====================================  ======  ==========================================
   cell area, partition, placed           A_cp    737,776 um2, scan and tree included
   cell area, top, with scan flops        A_ct    0.367 mm2 (about 16,100 cells)
   clock tree and repair, top             -       15 % of A_ct
   macro area, partition                  A_mp    2 x 0.26417 + 2 x 0.09318 = 0.7147 mm2
   macro area, top                        A_mt    4 x 0.15065 = 0.6026 mm2
   utilization                            U       0.53
   partition aspect ratio                 -       1.7
   SRAM halo, partition                   h_p     20 um
   SRAM halo, top                         h_t     10 um
   gap between the two macros of a row    -       20 um
   partition pins in the larger group     n       106
   pin pitch on the partition edge        p       1.44 um (three Metal2 tracks)
   core inset, east and west              m_x     10.08 um (21 sites), both levels
   core inset, north and south            m_y     11.34 um (3 rows), both levels
   channel between the rows               c       10 rows (37.80 um)
   gap between partitions of a row        g       19.2 um (40 sites)
   gap from ``u_part1`` to the keep-out   g_k     38.4 um (80 sites)
   exit beside the tracker macros         e       76.8 um (160 sites)
   row height and site width              -       3.78 um and 0.48 um
   =====================================  ======  ==========================================

9.3 Partition
-------------

The partition outline is derived from the netlist of run part-02 as follows.

* Core area: ``A_p = (A_cp + A_mp) / U = (0.7378 + 0.7147) / 0.53 = 2.7405 mm2``.
* Width: the larger of ``sqrt(1.7 A_p) = 2158.4 um`` and the north edge's need
  of two sample buffers, their halos and a pin group at each end,
  ``2 x 784.48 + 20 + 2 h_p + 2 n p = 1934.24 um``. This gives 2158.56 um on the
  site grid.
* Height: ``A_p / W = 1269.6 um``, which is 336 rows, 1270.08 um.
* Outline: the core plus ``m_x`` and ``m_y`` on each side, 2178.72 x 1292.76 um.

The steps of the derivation are listed below.

.. table:: Partition outline from measured areas

   ==========================================  =====================
   Item                                        Value
   ==========================================  =====================
   standard cells, synthesized (26,179)        565,180 um2
   scan twins of 7,997 flops, added            116,078 um2
   clock tree and repair (10 %)                56,518 um2
   macros (two buffers, two banks)             714,696 um2
   core at 53 % utilization                    2,740,513 um2
   core                                        2158.56 x 1270.08 um
   die                                         2178.72 x 1292.76 um
   die area                                    2,816,562 um2
   ==========================================  =====================

The die area is within the limit of 2,846,000 um2 in the partition's sign-off
configuration. The core is 1.70 to 1. The logic band between the macro rows
is ``1270.08 - 118.78 - 385.37 - 2 h_p = 725.93 um`` high, and 383.8 um of
logic width remains beside the banks at each end, halos included. The routed partition (run part-04,
signed off in run part-signoff-02) holds 753,636 um2 of cells at a utilization
of 53.6 %.

The partition is drawn in its own frame with the channel-facing edge to the
north. The placement is as follows.

* All signal pins lie on the north edge. The chain inputs with the flags
  returned on them (``smp_in_free``, ``smp_in_idle``), ``clk``, ``rst_n``,
  ``test_mode``, ``scan_en`` and ``scan_in`` are at the west end. The chain
  outputs with the flags of the next partition (``smp_out_free``,
  ``smp_out_idle``) and ``scan_out`` are at the east end.
* The two sample buffers stand side by side along the north edge, centred
  between the two pin groups, in R0, with their pins facing south into the
  logic.
* The two accumulate banks stand side by side along the south edge, centred
  and mirrored (MX), with their pins facing north into the logic.
* The operand registers sit below the sample buffers, the cells in the middle
  of the band, and the accumulate logic along the banks' pin edge. The input
  registers are at the west end and the export stage at the east end.

No macro is turned by 90 degrees, because a turned macro's Metal4 supply pins
would run parallel to the horizontal Metal5 straps and get no vias.

9.4 Top
-------

The top is about twice as wide as tall. Its partitions stand in two rows that
face a horizontal channel, and the south row is shifted east by about the
width of the keep-out, so that the keep-out fits at the northeast corner. The
north row is mirrored (MX) so that every partition pin faces the channel. The
drawing below shows the arrangement, not to scale.

::

             north edge: s_axi_*, scan_*, test_mode (above the west column)
          +-------+--------------------+--+--------------------+--+-------+
          | west  | u_part0 (MX)       |  | u_part1 (MX)       |  |keep-  |
          | col.  |   banks            |  |   banks            |  |out    |
          | north |   buffers, pins S  |  |   buffers, pins S  |  +-------+
   in_* ->| part  |                    |  |                    |  merger |-> out_*
          +-------+-----+--------------+--+------+-------------+--+      |
          |  channel c: two chain hops, autocorrelation path, clock      |
          +-------------+--------------------+--+--------------------+---+
          | west col.   | u_part2 (R0)       |  | u_part3 (R0)       |
          | south part: |   buffers, pins N  |  |   buffers, pins N  |
          | distributor |   banks            |  |   banks            |
          | tracker     |                    |  |                    |
          +-------------+--------------------+--+--------------------+

The top outline is derived from the partition outline (``W_o`` by ``H_o``) and
the netlist of run top-06 as follows.

* Height: the core holds both rows and the channel,
  ``H_core = 2 H_o + c = 2623.32 um``, which is exactly 694 rows. With the
  margins the die is 2646.00 um high.
* Keep-out side: ``k = 2646.00 / 5 = 529.2 um``, 529.44 um on the site grid,
  measured from the die corner. Its part inside the core is 269,080 um2.
* Area outside the partitions and the keep-out:
  ``A_f = (1.15 A_ct + A_mt) / U = (0.422 + 0.603) / 0.53 = 1.934 mm2``.
* Width by area: ``(4 W_o H_o + keep-out + A_f) / H_core = (11.266 + 0.269 +
  1.934) mm2 / 2623.32 um = 5134.4 um``, a die 5154.55 um wide.
* Width by the west column: the tracker macros stand against the south
  row's halo, and the wires of their logic bands leave past the macros' west
  side, under the ingress column (run overflow-01). The column beside the south row therefore needs ``685.49 + h_t + e =
  772.29 um``, and with two partitions and one gap the core needs
  ``772.29 + 2 W_o + g = 5148.93 um``, a die 5169.09 um wide.
* Width: the larger of the two, 5169.12 um on the site grid.

The outline in use is listed below. Its die area is within the limit of
13,685,000 um2 in the top's sign-off configuration.

.. table:: Top outline in use (run top-06)

   ==========================================  ==================================
   Item                                        Value
   ==========================================  ==================================
   die                                         5169.12 x 2646.00 um (1.95 to 1)
   die area                                    13,677,492 um2
   core                                        10.08, 11.34 to 5159.04, 2634.66
   channel between the rows                    37.80 um (10 rows)
   keep-out                                    529.44 um square, x from 4639.68,
                                               y from 2116.56
   gap between the partitions of a row         19.2 um
   gap from ``u_part1`` to the keep-out        38.4 um
   west column beside the south row            772.32 um
   west column beside the north row            214.56 um
   exit beside the tracker macros              76.8 um
   tracker band                                196.56 um
   merger region                               x 4639.68 to 5159.04,
                                               y 1341.90 to 2106.56
   cells, routed                               439,330 um2
   tracker macros                              602,601 um2
   utilization, routed                         52.8 %
   ==========================================  ==================================

``u_part3`` is flush with the east core edge. ``u_part1`` ends ``g_k`` short of
the keep-out, where the channel turns north to the merger. The positions of
the lower left corners, in die coordinates, are listed below.

.. table:: Top placement

   ========================  ===========  ===========  ========
   Object                    x (um)       y (um)       Orient
   ========================  ===========  ===========  ========
   ``u_part0``               224.64       1341.90      MX
   ``u_part1``               2422.56      1341.90      MX
   ``u_part2``               782.40       11.34        R0
   ``u_part3``               2980.32      11.34        R0
   tracker macro 1           10.08        11.34        MX
   tracker macro 2           10.08        430.92       R0
   tracker macro 3           10.08        653.94       MX
   tracker macro 4           10.08        1073.52      R0
   keep-out                  4639.68      2116.56      -
   ========================  ===========  ===========  ========

The four tracker macros stand in the south part of the west column, not
turned, as two pairs. In each pair the lower macro is mirrored (MX) and the
upper one is in R0, so that both face a logic band between them. Each band
holds one power macro and one autocorrelation macro of the same eight paths,
and their read-modify-write logic. On a pitch of 59 rows (223.02 um) the four
macros leave two bands of 196.56 um, halos included. The rest of the tracker
and the autocorrelation FIFO (``u_auto_queue``) also sit in the south part.
The macros stand against the halo of ``u_part2``, and the 76.8 um exit lies
on their west side, at the core's west edge, where it carries the bands'
wires straight north into the ingress part of the column. Up to release
1.0.1 the exit lay on the macros' east side, and the bands' wires then ran
west along the strip above the top macro (run overflow-01). The distributor sits at the top of the upper band and at the
channel's mouth, where it feeds ``u_part0`` and ``u_part2``. The ingress and the
requantizer sit in the north part of the column, beside the input pins. The
merger sits below the keep-out, beside the output pins, where the north chain
leaves ``u_part1`` and the south chain leaves ``u_part3``.

The keep-out for the chip's process monitor holds no cells and no Metal1 to
Metal5 of the top. Only the TopMetal1 and TopMetal2 straps of the grid cross it.

The width was found by routing. At the width by area, with gaps of 38.4 um in
both rows, the column had 43 um of exit, and global routing overflowed in the
tracker bands (run top-04). That run widened the die for 120 um of exit, which
routed, and run top-05 kept the outline. It left the utilization at 49.0 % and
the die above its area limit. Run top-06 cut the gaps of a row to 19.2 um and
sized the exit at 76.8 um, which leaves less than half the global overflow of
the width by area and stays within the limit. The figures of global and
detailed routing are listed below.

.. table:: Top width against routing

   ======================================  =========  =======  =================  ===========  ===========
   Try                                     Die width  Exit     Global overflow    Detailed     Utilization
                                           (um)       (um)     (tracks)           route
   ======================================  =========  =======  =================  ===========  ===========
   top-04, gaps 38.4 um, width by area     5154.72    43.2     25,823, and        not routed   -
                                                               11,205 after pin
                                                               and layer fixes
   top-04 and top-05, gaps 38.4 um         5231.52    120.0    0                  clean        49.0 %
   top-06, gaps 19.2 um, width by area     5154.72    62.4     2,348              clean        54.1 %
   top-06, gaps 19.2 um, in use            5169.12    76.8     964                clean        52.8 %
   signoff-01, the same, repair margin 15  5169.12    76.8     1,282              clean        53.1 %
   overflow-01, exit on the west side      5169.12    76.8     47                 clean        53.2 %
   ======================================  =========  =======  =================  ===========  ===========

Two other floorplans tried in run top-06 overflowed far more and were dropped.
Cutting the gap before the keep-out to 19.2 um as well overflowed by 55,082
tracks where the channel turns north to the merger. Holding the distributor to
the north part of the column overflowed by 137,966 tracks, because that part is
too narrow for the ingress, the requantizer and the distributor together. The
full account is in the run records top-04 and top-06.

9.5 Channel wiring
------------------

The channel between the rows carries the partition hops, the autocorrelation
path and the control nets. At 37.80 um it has 180 horizontal tracks (90 each
on Metal3 and Metal5 at 0.42 um pitch). The rows are offset by 557.76 um, so
the hop of the north chain (``u_part0`` to ``u_part1``) and that of the south
chain (``u_part2`` to ``u_part3``) lie that far apart and never cross the same
cut. The worst cut is at one hop, with the wires below.

.. table:: Wires at the worst cut of the channel

   ==============================================  =====
   Group                                           Wires
   ==============================================  =====
   sample chain hop (valid, dest, kind, 32 data)   35
   export chain hop (valid, ready, 57 data)        59
   autocorrelation path                            34
   clock, reset, scan, free and idle flags         10
   total                                           138
   tracks available                                180
   ==============================================  =====

This leaves 42 tracks (23 %) for detours and for the top's own cells in the
channel. No supply strap runs along the channel on Metal3 or Metal5. Run
top-05 routed the channel with no overflow in it, and the sign-off routing and
DRC checks of that layout passed in run top-signoff-02. In run top-06, with the
row gaps at 19.2 um, global routing reached up to 153 % of capacity near the
row gaps, and detailed routing cleared it with no violation. That floorplan
passed the sign-off routing and DRC checks in run signoff-01.

9.6 Pins
--------

The top's pin sides are listed below. The north edge above the partitions
cannot take pins, since the partitions fill the rows, so the north pins lie
above the west column (204.56 um for 110 pins).

.. table:: Top pin sides

   ===============================================  ===========  ================================
   Ports                                            Edge         Position
   ===============================================  ===========  ================================
   ``in_*``                                         west         above the tracker macros, up to
                                                                 the middle of the north row
   ``clk``, ``rst_n``                               west         at the channel's mouth
   ``out_*``                                        east         beside the merger
   ``s_axi_*``, ``scan_*``, ``test_mode``           north        above the west column
   supply                                           TopMetal2    pins of 6 x 10 um at the west
                                                                 and east ends of every strap
                                                                 (run ir-01)
   ===============================================  ===========  ================================

``clk`` and ``rst_n`` enter at the channel's mouth, where the ingress, the
distributor and the clock pins of ``u_part0`` and ``u_part2`` meet, so the core
clock trunk runs east along the channel. ``s_axi_aclk`` and ``s_axi_aresetn``
enter beside the register file, which is all that they clock and reset.

9.7 Eight-cell derivative
-------------------------

The derivative is built from the same RTL with ``CELLS = 8`` (section 3.2)
and keeps the floorplan of 9.3 and 9.4. Its planned size and the cell counts
of both builds are listed below. The counts are standard cells of the
synthesis reports, without the SRAMs and partitions.

.. table:: Planned size and synthesized cells

   =========  =======  ==========  ====================  ====================
   Level      Planned  Limit       ``CELLS = 6``         ``CELLS = 8``
   =========  =======  ==========  ====================  ====================
   partition  17,000   34,000      26,179 (565,180 um2)  28,011 (594,610 um2)
   top        12,000   24,000      16,082 (307,948 um2)  16,142 (308,812 um2)
   =========  =======  ==========  ====================  ====================

The partition keeps the released core width of 2158.56 um, so its macro rows,
pin groups and data flow are unchanged and only the logic band grows. Its
height follows from the area at 53 % with the growth of the cell area from
the scan netlist to routing that the derivative's first layout measured,
13.0 % (run part8-01), in place of the first derivation's 10 %.

* Core area: ``(594,610 x 1.130 + 120,113 + 714,696) / 0.53 = 2.8429 mm2``.
* Height: ``2.8429 mm2 / 2158.56 um = 1317.0 um``, which is 349 rows,
  1319.22 um.
* Outline: 2178.72 x 1341.90 um, a die area of 2,923,624 um2.
* Logic band: ``1319.22 - 118.78 - 385.37 - 2 h_p = 775.07 um``, 49.14 um
  more than the released partition's.

The top applies 9.4 to four such partitions. The core holds both rows and
the channel, ``2 x 1341.90 + 37.80 = 2721.60 um`` (720 rows), so the die is
2744.28 um high, and the keep-out side is a fifth of that, 549.12 um on the
site grid. The west column sets the width as before, ``772.29 + 2 x 2178.72
+ 19.2 = 5148.93 um`` of core, against 5134.34 um of die by area, so the die
is 5169.12 um wide, as released. The outlines of both builds are listed
below.

.. table:: Outlines of both builds

   ===================================  ======================  ======================
   Item                                 ``CELLS = 6``           ``CELLS = 8``
   ===================================  ======================  ======================
   partition die                        2178.72 x 1292.76 um    2178.72 x 1341.90 um
   partition die area                   2,816,562 um2           2,923,624 um2
   partition utilization, routed        54.1 % (release-07)     53.0 % (part8-01)
   top die                              5169.12 x 2646.00 um    5169.12 x 2744.28 um
   top die area                         13,677,492 um2          14,185,513 um2
   top aspect                           1.95 to 1               1.88 to 1
   keep-out                             529.44 um square        549.12 um square
   channel between the rows             37.80 um                37.80 um
   west column beside the north row     214.56 um               194.88 um
   top utilization, routed              51.5 % (release-07)     51.9 % (top8-01)
   ===================================  ======================  ======================

The derivative's outline goals are not yet among its limits. The figures
above are the first full pass's (runs part8-01 and top8-01).

10. Power grid and layers
=========================

The partition routes on Metal1 to Metal5 and TopMetal1, and the top adds
TopMetal2. Since run top-05 the top routes signals on Metal2 to TopMetal1
only, and TopMetal2 carries the supply straps alone. In the layout of run
top-04, which also routed signals on TopMetal2, the kit's DRC found 25 places
where a signal wire ran beside a 6 um strap and broke the wide-line spacing
rule TM2.bR (run top-signoff-01). The layers of the grid are listed below.

.. table:: Power grid

   ==========  ======================  =================================================
   Level       Layer                   Use
   ==========  ======================  =================================================
   both        Metal1                  followpin rails of the rows
   both        Metal5 (horizontal)     straps over the SRAMs, crossing their Metal4
                                       supply pins ``VDD!``, ``VDDARRAY!``, ``VSS!``
   partition   TopMetal1 (vertical)    straps, which are the partition's supply pins
   top         TopMetal1 (vertical)    straps over the top's own area
   top         TopMetal2 (horizontal)  straps over the whole die, joined to the
                                       partitions' TopMetal1 pins by connects only,
                                       a pin at each end of every strap that spans
                                       the core
   ==========  ======================  =================================================

The static IR drop limit of 2.5 % per rail is shared out between the levels,
because a cell in a partition sees the drop of both. A partition may drop
1.5 % from its TopMetal1 pins, and the top 1.0 % from its TopMetal2 pins to
those of the partitions. The top's share is measured with the supply fed only
at the pins on the west and east edges, as the chip feeds it. Run signoff-01
gives 0.30 % on ``VDD`` and 0.31 % on ``VSS``. The current density of every strap and via is held to the kit's DC
limits by the project's own script, because the sign-off command reports the
currents but does not judge them.

11. Clocking, scan and clock gating
===================================

The core clock ``core_clk`` (9.615 ns) and the AXI clock ``axi_clk`` (19.23 ns)
come from one source. The AXI clock is made outside the block by dividing the
core clock by two, and its rising edges are aligned with every second core
edge. Both are timed as synchronous clocks, so every path between them is an
ordinary path of one core period. No synchronizer is needed for data between
them. Their trees are balanced against each other at the registers that
exchange data.

The two modes are listed below.

.. table:: Modes

   ======  =========  =============  ====================================================
   Mode    scan_en    test_mode      Clocks
   ======  =========  =============  ====================================================
   func    0          0              ``clk`` 9.615 ns, ``s_axi_aclk`` 19.23 ns
   shift   1          1              both clock ports at 40 ns (25 MHz) from the tester
   ======  =========  =============  ====================================================

Scan is full scan with muxed-D flip-flops, swapped in after the floorplan and
stitched by location after the first global placement. Each level has four
chains. At the top, chain ``n`` runs from ``scan_in[n]`` through the top's own
flops and then through chain ``n`` of ``u_part0``, ``u_part1``, ``u_part2`` and
``u_part3`` to ``scan_out[n]``. A lockup latch is placed where a chain passes from
``axi_clk`` to ``core_clk`` flops. No chain ends on the first stage of a
synchronizer. In ``shift``, ``test_mode`` bypasses the reset synchronizers, so
the reset ports act directly.

Wide registers that load on an enable (beat buffers, operand registers, export
storage) are clocked through ``xeng_clock_gate``, the kit's clock gate with a
test enable (``sg13g2_slgcp_1`` on IHP). The test enable is ``scan_en``, so every
gated register shifts.

12. Resets
==========

Each reset is asserted asynchronously and released through a two-stage
synchronizer (``xeng_reset_sync``) of its own clock. The top passes its
synchronized core reset to the partitions, which synchronize it again. A
partition therefore leaves reset two cycles after the top, and no word of a
new stream can reach it before then, because ``in_ready`` stays 0 for at least
three cycles after the release.

What each reset does alone, and its minimum length, is specified in *Agate-XENG
interface*, section 7. The core reset must be held for 8 cycles of
``clk`` and the AXI reset for 4 cycles of ``s_axi_aclk``, which is the same time.
Over that time each synchronizer that carries a reset's effect into the other
domain is clocked at least four times, twice its number of stages. ``BUSY``
and ``FRAMING_ERR`` reach the AXI logic through such synchronizers after a core
reset, and ``ENABLE`` reaches the core through one after an AXI reset, so the
other domain sees the effect even when its first sample is metastable.
The synchronizers of ``BUSY`` and ``FRAMING_ERR`` have no reset: an AXI reset
alone leaves them sampling the core's flags, so the first ``STATUS`` read
after its release shows them. At power-up, the four cycles of
``s_axi_aclk`` of the AXI reset fill both stages from the core's reset
values.

No port accepts a transfer while the logic behind it is in reset. The SRAMs
are not cleared, and the first touch of every word after a start writes
without reading.

13. Control
===========

``STATUS.BUSY`` is 1 from the start of a stream until the core has stopped and
drained. The stream registers (``INTEG_BLOCKS``, ``TRACK_SHIFT``, ``BURST_LEVEL``,
``GAIN_TARGET``, ``CAP8``) are copied by the core while it waits for
``in_first`` with ``ENABLE`` set. A write to a stream register gets SLVERR while
``ENABLE`` or ``BUSY`` is 1, so a running stream cannot change and no write is
accepted and then ignored. Setting ``ENABLE`` while ``BUSY`` is 1 gets SLVERR too.
The AXI logic reads ``BUSY`` only through its synchronizer.

Clearing ``ENABLE``, by a write or by the AXI reset, stops the ingress at once.
The core then fills the rest of the current block with zero beats at one beat
per 8 cycles, so the block completes even when the input has stopped, exports
the integrations that end in that block, discards the others and drains. At
the next start the ingress accepts and drops beats until ``in_first``. The
exact rules are in *Agate-XENG interface*, sections 3.3, 6 and 7.

14. Verification and sign-off
=============================

A Python reference model turns an input stream, register settings and stream
events into the exact set of output words. The self-checking testbench of
``xeng_top`` is written from *Agate-XENG interface* by a designer other than
the RTL's author, and compares the words as a set per channel, integration and
baseline, since their order is free. Its stimulus comes from a generator that
the model and the testbench implement alike, so no stimulus file is stored.
The partition is tested where it stands, as ``dut.u_part0`` of that testbench.
The testbench reads ``CELLS`` and CAPMAX from INFO and takes the expected words
that the model gives for that CAPMAX.

The checks and the figure each must give are listed below. Which of them
has run, and with what result, is kept in the run table.

.. table:: Verification plan

   ===================================  =================================================  =====================================
   Check                                Content                                            Pass figure
   ===================================  =================================================  =====================================
   workload run                         a beat offered every cycle, ``K = 16``, five       ``FIGURE cycles_per_beat`` at most
                                        8-bit channels a partition (three with 6 cells),   8.0, ``FIGURE cells`` from INFO,
                                        every channel exported once                        ``FIGURE burst_channels`` (least
                                                                                           8-bit channels of a partition in
                                                                                           the output) equal to CAPMAX,
                                                                                           activity for power
   worst-arrangement run                as the workload run, with a 4-bit boundary burst   ``FIGURE worst_cycles_per_beat`` at
                                        behind an 8-bit export on its chain while the      most 8.0, the burst meets both
                                        other chain exports (section 3.3)                  other exports in the output
   export overlap run                   ``K = 16``, output ready three cycles in four,     local channel 0 of the next block
                                        with 8 cells held at each local channel 15         follows local channel 15 within 5
                                        export                                             output cycles in every partition
   testbench runs                       ``K = 17`` and ``K = 20``, backpressure, framing   every word expected and unique,
                                        errors, each reset alone and together at           all expected words seen
                                        minimum length, refused writes, input stopped
                                        in mid-block, a drain held by the output, a
                                        restart, 8-bit corner values
   full-scale level run                 channels with a path of samples (-128, -128),      every word expected and unique, all
                                        level 0x8000, against ``BURST_LEVEL`` 0x8000 and   expected words seen; fails on the
                                        ``GAIN_TARGET`` 12 at ``K = 16``, the full-scale   tracker with bit 31 of a low path's
                                        path in each of the eight pair slots; stimulus     power missing from the level
                                        and words from the model, written at build time
   model unit tests                     long integrations of findings S1 and S3            within 0.1 % of the exact sum
   bank unit testbench                  back-to-back updates, bypass depths, halving,      bit-exact against its reference
                                        saturation, first touch, dither, long cases
   four-state simulation after reset    no control output unknown after reset              no X on ``in_ready``, ``out_valid``,
                                                                                           AXI ready and valid outputs
   scan shift simulation                a pattern through every chain in ``shift``         pattern out equals pattern in
   kit comparison                       IHP and sky130 netlists on the full testbench      identical output streams
   constraint pairing                   every clock, delay and exception of the sky130     no unpaired item
                                        constraints paired with its IHP counterpart
   floorplan check                      utilization, keep-out, pin sides, macro            all items within this plan
                                        orientation, channel widths, layers, scan flops
   flat timing                          top and partitions with their own parasitics       no path below zero slack
   sign-off                             both levels, ``signoff/xeng_part.toml`` first,     SIGNOFF PASS at each level
                                        then ``signoff/xeng_top.toml``
   ===================================  =================================================  =====================================

The partition is hardened first and enters the top as a macro with its LEF,
GDS and one Liberty view per corner, each written in a session with only that
corner loaded. Continuous integration runs the sign-off command's lock,
design, testbench and mutant checks and its early check of every level, the
full-scale level run on the RTL and on its fault, the partition's
flow through global placement with an equivalence proof of that netlist, and
the floorplan check. The full rebuild and sign-off of both levels runs outside
it. Figures of runs are recorded in the run table, and those that rest on an
abstract or typical-only SRAM view are marked as estimates.

15. Power at the workload
=========================

Power is judged on the sign-off's figure for the workload run of the
testbench, at the typical corner, with parasitics of the routed layout and
activity from a zero-delay simulation of the final netlist. The top's
figure counts each partition with the partition's own figure. Glitch power
is not in the figure.

The SRAM accesses that the function needs set a floor. The energies below
are those of the kit's typical Liberty for an access of one port.

.. table:: Accesses that the function needs

   ====================  =========  ==========  ==========================================
   Macro                 Read (pJ)  Write (pJ)  Accesses a block of 2048 cycles
   ====================  =========  ==========  ==========================================
   bank, 2P 1024x32      48.3       58.9        one write an update and one read an
                                                update, except in the first block after a
                                                start, which writes without reading; the
                                                first update of every later integration
                                                reads the word to export it. At ``K = 16``
                                                a partition makes 1920 updates a block in
                                                the six-cell workload, 960 a bank.
   sample buffer,        49.6       63.4        8 words a block for a 4-bit channel and
   1P 256x64                                    16 for an 8-bit one, each written once and
                                                read once an operand load: 152 writes and
                                                152 reads a block a partition with three
                                                8-bit and ten 4-bit channels, shared by
                                                the two buffers in turn.
   tracker, 2P 512x32    36.0       42.3        eight reads and eight writes a beat in each
                                                macro; at one beat each 8 cycles, one read
                                                and one write a cycle.
   ====================  =========  ==========  ==========================================

Every macro enable is asserted only for an access that the function uses.
The read data of a macro is used only on the cycle after a read, so the
register that captures it loads only then, and each kit's memory wrapper
flags in simulation a load of read data that follows a cycle without a
read.

Registers that load on an enable are clocked through ``xeng_clock_gate``,
which takes the place of the register's hold multiplexer, so that a wrong
gate enable changes an output word. Gates are added by enable group (a
pipeline stage on its valid, a table entry on its write, a stream register
on its copy) and are not removed where their enable stays high in the
workload, since a gap in the input, a stop or a reset lowers it. The data
registers of a chain link, a skid buffer and an export port hold their last
word while their valid is low. Every gate is forced open by ``scan_en`` in
``shift``, and its enable comes from registers that a reset sets, so its
state is defined one cycle after either reset. The outlines do not change
with the cell area: the partition's core is 2158.56 x 1270.08 um (2158.56 x
1319.22 um with eight cells), and the top's width is set by its west
column.
