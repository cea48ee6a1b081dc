.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings of the Agate-XENG plan
.. ----------------------------------------------------------------------

============================
Agate-XENG design review
============================

1. Findings
===========

The plan was reviewed by reading it against the requirements, twice before
any design work that depends on it. Each review worked concrete cases through
the plan step by step, recomputed its budgets and reported only faults that it
could show with a failing case. The first review covered the whole plan
(findings R1 to R9). The second covered the plan and *Agate-XENG interface* as
fixed after the first (findings S1 to S6). A third review read the plan of
release 1.1 against the released design and its budgets (findings B1 to
B5), and a fourth the plan of release 1.2 against release 1.1, its
scripts and the sign-off command's notes (findings C1 to C5). A fifth
read the plan of the eight-cell derivative against the requirements and
release 1.2 (findings D1 to D5), and a sixth the power-recovery plan of
release 1.4 against the requirements, the plan and the kit's SRAM and cell
Liberty (findings E1 to E4). Every fix of the first two reviews is now
part of the *Agate-XENG plan* or the *Agate-XENG interface*, the fixes of
the third and fourth are in the constraints, the flow and the hand-off,
those of the fifth in the build, the testbench and the plan, those of the
sixth in the RTL, the memory wrappers, the floorplan and the plan's
section 15, and no requirement was eased.

The findings are summarized in the table below.

.. table:: Review findings

   ====  ============================================  ========  ================================================  ===========================================
   No.   Failing case                                  Severity  Fix, or reason for none                           Test or run
   ====  ============================================  ========  ================================================  ===========================================
   R1    export bursts of all four partitions          high      slots rotated by partition, 64-word export        workload run at ``K = 16`` (cycles a beat
         coincide at ``K = 16``                                  stage                                             at most 8.0), run at ``K = 17``
   R2    autocorrelation exports leave the tracker     high      32-word FIFO and a path of its own, served        workload run at ``K = 16``
         at two words a cycle                                    first by the merger
   R3    disabling or an AXI reset alters a core       high      ``BUSY``, SLVERR on stream registers and on       runs with each reset alone in mid-traffic,
         that is still running                                   ``ENABLE`` while busy, copy at start, ENABLE      writes during the drain
                                                                 synchronizer
   R4    the 32-bit word has no bit for the            medium    saturation code ``e = 15`` with both mantissas    bank unit testbench
         saturation flag                                         at -8192, sticky until export
   R5    a plane value of 15 overflows a signed        medium    5-bit cell operands, 10-bit plane products        run with 8-bit corner values, cell mutants
         4-bit multiply cell
   R6    tracked power starts from unknown SRAM        medium    first beat after a start writes without           four-state run after reset (four-state-01,
         contents                                                reading                                           passes), kit comparison from random SRAM
                                                                                                                   contents (stream-01, passes)
   R7    turned sample buffers neither fit nor get     medium    no macro turned, buffers along the channel        floorplan check, CI's placed flow
         supply                                                  edge, banks along the far edge
   R8    the example outline does not add up, and the  medium    every dimension derived, halos at most 20 um      outlines of runs part-02 and top-06,
         tracker column has no room for halos                                                                      floorplan check
   R9    the autocorrelation wraps at ``K = 32768``    low       ``INTEG_BLOCKS`` at most 16384                    write of 16385 refused
   S1    rounded alignment loses small updates at      high      dither of the bit-reversed block number           bank unit testbench long case, model
         large exponents, 36 % low                               before truncation                                 unit test (within 0.1 %)
   S2    the 30 um channel cannot hold the chains      high      32-bit sample chain, narrow autocorrelation       routing of runs top-06 and signoff-01,
         and the autocorrelation path                            path, channel of 10 rows, 37.8 um (40 um at       DRC in signoff-01 and drc-extra-01
                                                                 most)
   S3    8-bit integrations saturate at half scale     high      8-bit value ``m x 2^(e+5)``, start at ``e = 0``   model unit test, bank unit testbench long
                                                                                                                   case
   S4    disabling after the input has stopped         high      zero fill of the block on stop, beats dropped     run with the input stopped in mid-block
         leaves the core busy forever                            until ``in_first`` at the next start
   S5    a core reset changes ``BUSY`` asynchronously  medium    two-stage synchronizers on ``s_axi_aclk``         run with ``rst_n`` asserted around the AXI
         under the AXI logic                                                                                       edge of a refused write
   S6    a configuration write accepted as streaming   medium    SLVERR while ``ENABLE`` or ``BUSY`` is 1          run with a write racing the start
         starts is silently ignored
   B1    the window between the clocks lies inside     high      inter-clock uncertainty of 0.5 ns over the base   ``make handoff-clock-paths`` on the release
         the block, where its Liberty cannot show it             values, repaired by the flow, measured from the   views, at least 0.5 ns either way at both
                                                                 netlist and each corner's SPEF                    corners and modes (window-01, release-06)
   B2    the views carry no scan shift timing          high      Liberty of ``shift`` at three corners for both    ``handoff-view-check`` and read-back in
                                                                 levels, read back against the flow's shift        both modes within 20 ps (handoff-02,
                                                                 timing                                            release-06)
   B3    spare cells, larger margins and overflow      medium    overflow worked on last, on the netlist with      global routing overflow of the release
         repair compete for the top's tracks                     spares and margins                                run, attempts A to D (overflow-01)
   B4    the repair margins were misstated, and 15 %   medium    growth traced to routed detours, margins of       worst capacitance and slew items of each
         against a 12 % scaling leaves about 5 %                 20 % on capacitance and slew at both levels       level's sign-off report within 90 % of
                                                                                                                   their limits (margins-01, release-06)
   B5    a release run against old figures fails the   medium    run table updated from a whole sign-off of the    the release run's record item
         2 % comparison with the run table                       release commit before the clean run               (release-06)
   C1    scaling only the views would leave the        high      every hand-off session reads the SPEF of its      view read-back in both modes within 20 ps
         read-back's reference sessions and the SDC              corner, one corner a session: views, references,  at each corner, on per-corner parasitics
         header's arrivals nominal                               header arrivals, netlist read-back and window     (release-07)
   C2    a standing net-by-net comparison with the     high      own extraction made as sign-off makes it, shown   one run record comparing both levels'
         sign-off's extraction would test the                    equal to sign-off's files once, no standing       SPEF with sign-off's at every corner
         sign-off command                                        comparison step                                   (parasitics-01)
   C3    the platform's wire resistance folds the      medium    kit's vias in every extraction, and the           estimate against extraction on release
         vias in, so adding the kit's vias to the                estimates' wire and via resistance both from the  1.1 (estimates-01), margins derived there,
         estimates counts them twice                             technology LEF after a comparison run, margins    the release run's hold and electrical
                                                                 derived again                                     items
   C4    a reach bar forces spares into a full         high      no reach bar, and reach measured as wire round    spare-cell tables of the release run with
         channel, and the reach figures are                      SRAMs and partitions by region and kind, with     wire reach by region and kind
         straight-line                                           the channel's link registers a listed weakness    (release-07)
   C5    the partition's views feed the top's flow     medium    partition views written from its per-corner       the release run, with the top built on the
         and sign-off, so new parasitics change the              parasitics before the top is built, and the top   new partition views (release-07)
         top's inputs                                            rebuilt on them before the run table is recorded
   D1    nothing in the derivative's limits ties it    high      its limits hold ``bench_cells`` to 8 and          the derivative's sign-off at both levels
         to eight cells, so a six-cell build signs               ``bench_burst_channels`` to at least 5, printed   with both goals met (signoff8-03); the
         off                                                     by the workload run from INFO and from the        workload run fails unless the count equals
                                                                 words received                                    CAPMAX
   D2    the cell count does not reach the stamps or   high      ``CELLS`` in every content stamp and folder       stream comparison, flat timing and both
         the shared folders, so derivative checks can            name, and each netlist check counts its           scan simulations at ``CELLS = 8`` print
         read six-cell results                                   multiply cells                                    32 or 8; the scan simulation fails on the
                                                                                                                   six-cell netlist (cells-01)
   D3    the export budget assumes one 64-word stage   medium    budget restated with the two bank FIFOs, the      worst-arrangement run at 8.000 cycles a
         drained at a word a cycle                               round robin and the holds; a worst-arrangement    beat with 8 cells (hold 186 cycles, block
                                                                 case held to 8.0 cycles a beat                    2046) and 8.000 with 6 (143, 2143)
   D4    the derivative edits inputs of the released   medium    ``make signoff`` stays the released run, the      six-cell netlists of both levels and both
         sign-off, which must stay releasable                    derivative has ``make signoff8`` and rows of its  kits byte-equal to release 1.2's
                                                                 own; the generator takes CAPMAX from the define   (cells-01), CI with every released check
                                                                 or an option
   D5    the overlap case exercises nothing at eight   medium    at CAPMAX 5 the case holds the output at each     export overlap run at ``CELLS = 8``; with
         cells, since a partition no longer runs                 local channel 15 export, and the bench fails      the hold taken out it fails in every
         behind the input                                        unless local channel 0 of the next block          partition
                                                                 follows within 5 output cycles
   E1    a read enable limited to "one read an update  high      only the first block after a start writes         the sign-off's testbench at both cell
         except the first touch" drops the read of               without reading; every capture register of macro  counts with the flag in each memory
         every integration's first update, which                 read data loads only on the cycle after a read,   wrapper; the kit comparison; make read-
         exports the old word, so 120 exported words             and both kits' wrappers flag a load after a       flag-negative (the flag fails a bank that
         are wrong                                               cycle without a read                              takes data after a first touch without a
                                                                                                                   read)
   E2    a gate whose enable never falls in the        high      gates are added and none removed; each replaces   make module-equivalence (power-02): eight
         workload looks removable, but without it a              a hold multiplexer or loads a stage on its        modules proven equal to release 1.3 with
         gap in the input advances the tracker's path            valid, and its enable comes from registers that   each gate read as an enable, two more on
         counter                                                 a reset sets                                      every valid word; the locked runs with
                                                                                                                   gaps, stops, restarts and each reset
   E3    the plan gave no area budget, while the       high      outlines locked at release 1.3's; gates paid for  cell area and utilization of every layout
         outlines are locked and the partition routes            by the multiplexers they take over; cell area     beside release 1.3's (power-02): cell area
         at 54.1 %                                               and hold reported at every layout                 fell at both levels, the partition's
                                                                                                                   utilization by 0.6 points
   E4    the sample buffer floor counted 16 words for  low       floor given per mode, 8 words for a 4-bit         access counts against the floor per macro
         every channel, where a 4-bit channel needs 8            channel and 16 for an 8-bit one (plan, section    (power-01): 74 writes and 74 reads a block
                                                                 15)                                               a buffer, at the floor
   ====  ============================================  ========  ================================================  ===========================================

2. First review
===============

2.1 R1, coincident export bursts
--------------------------------

The first stagger rule put channel ``c`` on a boundary in block
``floor(c K / 64)``. At ``K = 16`` this is block ``c div 4``, which is local
channel ``l`` of every partition in block ``l``. The four partitions start a
block within about 30 cycles of each other and process their channels in the
same order, so 4 x 120 = 480 first-touch exports appeared in 60 cycles against
an output of one word a cycle. After those 60 cycles about 420 words were
still waiting. With five 8-bit channels a partition has only 188 spare cycles
a block, so the block overran 2048 cycles, the free flag came late and the
tracker lost cycles that it cannot make up (about 8.5 cycles a beat).

The slot ``s = (l - 4 p) mod 16`` now rotates the stagger by partition. The four
boundary channels of a block are four channel slots (at least 240 cycles)
apart, and each burst of 120 words in 60 cycles peaks at 60 words in a
64-word export stage and drains in 120 cycles. The workload run at ``K = 16``
must show at most 8.0 cycles a beat, and a run at ``K = 17`` covers a length
that is not a multiple of 16.

2.2 R2, autocorrelation export rate
-----------------------------------

On a boundary beat both autocorrelation macros release one old word a cycle,
16 words in 8 cycles. They entered a chain hop that takes one word a cycle and
also carries the exports of ``u_part0``. At ``K = 16`` this stalled the tracker
by about 30 cycles a block, (2048 + 30) / 256 = 8.12 cycles a beat, which is
never recovered.

The words now pass a 32-word FIFO at the tracker and a registered path of
their own to the merger, which serves them ahead of the chains. Boundary beats
of one block are at least 13 channels (104 cycles) apart, so the FIFO holds at
most 8 words and is empty before the next one. The workload run at ``K = 16``
covers it.

2.3 R3, stopping and the AXI reset
----------------------------------

With ``K = 1000`` running, ``ENABLE`` was cleared 40 cycles into a block. The
core ran on for up to about 3900 cycles, but ``ENABLE`` already read 0, so a
write of ``INTEG_BLOCKS = 16`` was accepted. Four channels then took a false
boundary and exported open integrations. Setting ``ENABLE`` again before the
stop left the core running from the wrong block with the new length. An AXI
reset alone changed ``ENABLE`` and the stream registers asynchronously to the
core clock.

``STATUS.BUSY`` now shows the core running until it has drained. Writes to
stream registers, and setting ``ENABLE``, get SLVERR while busy. The core copies
the stream registers before it starts, and ``ENABLE`` reaches it through a
two-stage synchronizer. Testbench runs assert each reset alone in mid-traffic,
write a stream register during the drain (SLVERR, register and stream
unchanged), and set ``ENABLE`` during the drain (SLVERR).

2.4 R4, storage of the saturation flag
--------------------------------------

The accumulator word is 14 + 14 + 4 = 32 bits, with no spare bit. In the
format of the first plan an 8-bit channel reached ``e = 15`` after
8191 x 2^15 / 2^17 = 2048 full-scale coherent updates. The next negative update
brought the mantissa back into range, so the export showed no saturation
although the integration had clipped.

Mantissas are now held in -8191 to 8191, and saturation is stored as ``e = 15``
with both mantissas at -8192, a code that does not arise otherwise. A
saturated accumulator ignores further updates until it is exported. A bank
unit testbench drives one accumulator through ``e = 15`` into saturation and
on, with back-to-back updates to the same address.

Note that after S3 no input can saturate an accumulator at ``K`` up to 16384.
The largest sum is 392 x 16384 = 6,422,528 at 4 bits, against a ceiling of
8191 x 2^15 = 268,402,688, and 2^31 at 8 bits, against 8191 x 2^20. The
saturation logic is therefore reached only by the bank unit testbench, and its
lines need a coverage exclusion with that reason in the top's sign-off
configuration.

2.5 R5, plane operands in the multiply cell
-------------------------------------------

The low plane of an 8-bit sample is unsigned, 0 to 15. A signed 4-bit cell
reads 15 (``1111``) as -1, so ``x = y = 15`` gave 1 instead of 225, and a plane
product component reaches 15 x 15 x 2 = 450, which needs 10 bits.

Cell operands are now 5 bits signed, with the high plane sign-extended and the
low plane zero-extended, and plane product components are 10 bits, combined as
``256 hh + 16 (hl + lh) + ll``. A testbench run uses 8-bit values of -128, +127
and -113 (high plane -8, low plane 15), checked against the model, and the
cell's mutants must be caught.

2.6 R6, unknown tracked power
-----------------------------

After reset the first beat of channel 0 updated its tracked power from the
word that the SRAM held at power-up. In four-state simulation that word is X,
and the X reached the mode, the partition's 8-bit count and ``out_valid``. The
two kits' netlists disagreed for the same reason.

The first beat of each channel after a start now writes its tracked power and
autocorrelation without reading them, as block 0 does for the accumulators.
The four-state run after reset covers it (run four-state-01: no control
output unknown over 36,229 cycles, on the RTL and the IHP netlist), and the
kit comparison from random SRAM contents gives the same output stream as
from all ones (run stream-01).

2.7 R7, turned sample buffers
-----------------------------

Turned by 90 degrees, a 256x64 buffer is 118.78 x 784.48 um. Two stacked need
1569 um of a partition about 1130 um tall, and side by side the pins of one
face the back of the other. The Metal4 supply stripes of a turned macro run
east to west, parallel to the horizontal Metal5 straps, so they get no vias.

No macro is turned. The two sample buffers stand side by side along the
channel-facing edge and the two banks along the far edge, all with their pins
facing the logic between them. The floorplan check fails on a turned macro,
and CI's placed flow fails on an unconnected supply pin.

2.8 R8, outline arithmetic and halos
------------------------------------

The example outline gave two rows of 1.15 mm and a 0.04 mm channel, 2.34 mm,
in a die 2.30 mm high, and 10.67 mm2 of content in 10.58 mm2. Four unturned
512x32 macros stacked in a 0.75 mm column left 32 um of halo a side, so the
flow's default halo of 40 um did not fit.

Every dimension is now derived from areas, halos and margins, and halos are at
most 20 um (20 um in the partition, 10 um at the top). At the estimated cell
counts the derivation gave partition outlines of 1954.56 x 1146.60 um in a
die of 4694.88 x 2354.94 um. The floorplan scripts of both levels redo the
derivation with the measured areas of the synthesized netlists, and the
floorplan check holds the layout to it. The outlines in use are
2178.72 x 1292.76 um for the partition (run part-02) and 5169.12 x 2646.00 um
for the top (run top-06). The tracker column is 772.32 um wide beside the
south row, against the 695.5 um that a macro and one halo need, because the
macros need 76.8 um beside them for the wires of the tracker bands. Since
release 1.1 the macros stand against the south row's halo and that width
lies on their west side, under the ingress column (run overflow-01).

2.9 R9, autocorrelation wrap
----------------------------

At ``K = 32768`` an autocorrelation adds 2^17 samples of at most 2^15, which is
2^32, and an input held at -128 - 128j exported 0. ``INTEG_BLOCKS`` is now at
most 16384, so the sum is at most 2^31. A testbench write of 16385 must be
refused with SLVERR and leave the register unchanged.

3. Second review
================

3.1 S1, small updates lost at large exponents
---------------------------------------------

With ``K = 16384`` in 4-bit mode, two paths held at 3 + 4j give
``(3 + 4j)(3 - 4j) = 25`` a spectrum and an update of 100 a block, so the export
must be 100 x 16384 = 1,638,400. With rounded alignment the mantissa overflows
and halves as the sum grows, and the exponent reaches 8 at block 8834. There
100 / 256 = 0.39 rounds to 0, so the mantissa stays at 4096 for the remaining
7549 blocks. The export was 4096 x 2^8 = 1,048,576, 36 % low, with no flag.

The alignment now truncates after adding a 14-bit dither ``D``, the block number
modulo 16384 with its bits reversed. ``D`` is added at the weight of the most
significant discarded bit, as

   ``a = floor((u 2^14 + D 2^s) / 2^(s + 14))``, with ``s = e + 5 mode``.

An aligned update then rounds up with a probability equal to its discarded
fraction. For ``s`` up to 14, a constant update aligned over any ``2^s``
consecutive blocks adds up exactly to its true sum, because the top ``s`` bits
of ``D`` take every value once in that time. The same case ends at ``m = 6401``, ``e = 8``, which is 1,638,656
(0.016 % high).

Note that ``D`` must be scaled by ``2^s``. Added below the update's least
significant bit, as ``u 2^14 + D``, it can never carry into the kept bits, so the
shift acts as a plain truncation. The case then stops growing at ``e = 7``,
where 100 / 128 truncates to 0, and ends at 524,288 (68 % low). The model
applies the same rule. The bank unit testbench long case and the model unit
test must both end within 0.1 % of 1,638,400.

3.2 S2, wires in the channel
----------------------------

A 30 um channel has 71 horizontal tracks on each of Metal3 and Metal5 at
0.42 um pitch, 142 in all. With a 64-bit sample chain and a wide
autocorrelation path the worst cut needed 155 to 196 wires.

The sample chain is now 32 bits (35 wires with valid, dest and kind), the
autocorrelation path is about 34 wires, and the channel is widened towards
the 40 um limit. On the row grid it comes out at 39.06 um, with 93 tracks a
layer, 186 in all. The rows are offset by about the keep-out's width, so the
north and south chain hops never share a cut. The worst cut then holds one
sample chain hop (35), one export chain hop (59), the autocorrelation path
(34) and about 10 wires of clock, reset, scan, free and idle flags, 138 in all,
which leaves 48 tracks (26 %). The outline in use has a channel of exactly
10 rows, 37.8 um, with 90 tracks a layer and 180 in all, which leaves 42
tracks (23 %).

The top's routing has since run on that channel. In run top-05 the channel
routed with no overflow in it, and the sign-off routing and DRC checks of that
layout passed in run top-signoff-02. In run top-06, with the gaps between the
partitions of a row cut to 19.2 um, global routing reached up to 153 % of
capacity near the row gaps, and detailed routing ended with no violation.
The same floorplan, rebuilt from a clean checkout in run signoff-01, passed
the sign-off routing, DRC and LVS checks, and the kit's extra rules on the
merged GDS (run drc-extra-01).

3.3 S3, 8-bit saturation at half scale
--------------------------------------

With ``K = 16384`` in 8-bit mode, two paths held at 64 + 64j give
64^2 + 64^2 = 8192 a spectrum and an update of 2^15 a block, so the export must
reach 2^29 = 536,870,912. The first format held an 8-bit value as ``m x 2^e``,
starting at ``e = 5``, with a ceiling of 8191 x 2^15 = 268,402,688. The
accumulator saturated at block 8191, half way through the integration.

In 8-bit mode the value is now ``m x 2^(e + 5)``, and every integration starts
at ``e = 0``. The ceiling is 8191 x 2^20, and the aligned 8-bit update is at
most 4096, so one halving still suffices. The case ends at
``m = 4096``, ``e = 12``, which is exactly 2^29. The model unit test and the bank
unit testbench long case check it.

3.4 S4, stop with the input stopped
-----------------------------------

The first rule stopped the ingress at the next block boundary. If the input
stopped after beat 100 of a block and ``ENABLE`` was then cleared, the 156
beats that complete the block never came. The block never finished, the core
never drained and ``BUSY`` stayed 1, so every stream-register write and every
attempt to set ``ENABLE`` got SLVERR. Only ``rst_n`` could recover.

On ``ENABLE`` clear the ingress now stops accepting input at once and fills the
rest of the block with zero beats at one per 8 cycles, 156 x 8 = 1248 cycles
in this case, and the core then drains. At the next start it accepts and drops
beats until ``in_first``. A testbench run stops the input in mid-block, clears
``ENABLE``, waits for ``BUSY`` to fall and starts again.

3.5 S5, BUSY under the AXI logic
--------------------------------

``rst_n`` clears ``BUSY`` at once, at any point of the ``s_axi_aclk`` cycle. The
AXI logic used ``BUSY`` in the same cycle to enable the 32 register bits of a
write and to choose between OKAY and SLVERR. A fall inside the setup window of
an ``s_axi_aclk`` edge could leave some bits written and others not, or an OKAY
response with no write.

``BUSY`` and ``FRAMING_ERR`` now reach the AXI logic through two-stage
synchronizers on ``s_axi_aclk``, and only the synchronized copies are used. A
testbench run asserts ``rst_n`` around the AXI edge of a refused stream-register
write and checks that no register holds a changed or partial value.

3.6 S6, write racing the start
------------------------------

Writes were refused only while ``BUSY`` was 1. The core copies the stream
registers while it waits for ``in_first`` with ``ENABLE`` set, and ``BUSY`` rises
when the stream starts and reaches the AXI logic two ``s_axi_aclk`` edges later.
A write to ``INTEG_BLOCKS`` in that window got OKAY, but the stream ran with the
value copied before it, and nothing showed that the write had no effect.

A write to a stream register now gets SLVERR whenever ``ENABLE`` or ``BUSY`` is 1.
A testbench run sets ``ENABLE``, writes a stream register while the core waits
for ``in_first`` and while the stream starts, and checks the SLVERR response,
the unchanged register and the unchanged stream.

4. Release 1.1 review
=====================

4.1 B1, window between the clocks
---------------------------------

The worst hold paths between ``core_clk`` and ``axi_clk`` (into the first
stages of the BUSY and FRAMING_ERR synchronizers, +0.118 ns at the fast
corner in release 1.0.1) run from register to register inside the top. The
timing view keeps only port arcs and insertion delays, so a chip whose
divided clock trails by 0.3 ns passes every check made from it. The paths
between the clocks now carry 0.800 ns of setup and 0.550 ns of hold
uncertainty, the base values plus 0.5 ns, in both modes and kits, and
``make handoff-clock-paths`` times them from the hand-off netlist and SPEF
at both corners with the base uncertainty and fails below 0.5 ns.

4.2 B2, shift views
-------------------

The top's Liberty was written from the ``func`` constraints with
``test_mode`` at 0, so the scan ports and the reset bypass had no arcs in
shift. Both levels now hand off Liberty of ``shift`` at three corners, and
the read-back times every port of each view against the final database.

4.3 B3, the top's tracks
------------------------

The capacitance margin raised the overflow of run top-07, spare cells land
in the tracker column, and the outline leaves less than a row. The
overflow was therefore worked on last, on the netlist with spares and the
new margins (run overflow-01), and its figure of record is the release
run's.

4.4 B4, repair margins
----------------------

Only the top set a capacitance margin, neither level a slew margin, and
the net at 297.4 fF had grown after repair. The growth was traced to a
detour of the routed net round the crowded column, not to hold buffers
(run margins-01). Both levels repair with 20 % on capacitance and slew,
since 0.80 x 1.12 is below 0.90, and the worst items are read from each
level's sign-off report.

4.5 B5, run table figures
-------------------------

The sign-off compares its main figures with ``runs/signoff.csv`` within
2 %, and spare cells and repair move the top's cell area and wire length
by more. The table is updated from a whole sign-off run of the release
commit before the clean release run.

5. Release 1.2 review
=====================

5.1 C1, both sides of the read-back
-----------------------------------

The view check holds each view to a session on the final database within
20 ps, and the SDC header's arrivals come from such sessions too. Views
written from scaled parasitics would then be held to nominal references.
Every hand-off session now reads the SPEF of its own corner, one corner a
session, with no scaling of its own: the Liberty views of both modes,
their reference sessions, the constraints with their header arrivals, the
netlist read-back and the clock window.

5.2 C2, comparing with the sign-off's extraction
------------------------------------------------

The sign-off extracts with the same rules file and the technology LEF's
via resistance, and writes its slow and fast files by scaling the
capacitance unit. The flow's extraction is made the same way in OpenROAD,
from the DEF, and run parasitics-01 shows its files equal to the
sign-off's net by net at both levels and three corners. No standing step
compares them.

5.3 C3, wire and via resistance of the estimates
------------------------------------------------

Every extraction now takes the technology LEF's via resistance. Run
estimates-01 compared six estimate sets with the extraction of release
1.1. The platform's set gave 0.44 of the extracted resistance and its
wires with the kit's vias 1.40, which counts the vias twice. The estimates
now take wire and via resistance from the technology LEF (1.12 and 1.09),
and keep the platform's capacitance. The margins were derived again from
the same run and stay at 20 %.

5.4 C4, spare-cell reach
------------------------

No reach bar was added. ``make spare-cells`` measures the reach of every
region and kind as the shortest rectilinear wire on a 5 um grid that keeps
out of the SRAMs, the partitions and the keep-out, beside the straight
line. The channel's link registers remain a listed weakness.

5.5 C5, partition views feed the top
------------------------------------

The partition's Liberty of each corner is written from its SPEF of that
corner after its extraction, and the top's synthesis depends on the views,
so ``make signoff`` and every target that builds the top rebuild it on
them. The run table was recorded only from the top built on those views.

6. Eight-cell derivative review
===============================

6.1 D1, tying the derivative to eight cells
-------------------------------------------

The INFO register reads ``CELLS`` and CAPMAX, and the workload run prints
both ``FIGURE cells`` from INFO and ``FIGURE burst_channels``, the least
number over the four partitions of channels whose words arrive in 8-bit
mode. The derivative's limits hold the first to 8 and the second to at
least 5, so a build without the define fails them. The run also fails
unless the count equals CAPMAX.

6.2 D2, the cell count in every stage
-------------------------------------

``CELLS`` enters every content stamp and names every build folder of the
derivative (run cells-01). The stream comparison, flat timing and both scan
simulations count the multiply cells of the netlists they read before they
run, and the scan simulation of the derivative stopped on the six-cell
partition netlist.

6.3 D3, export budget at eight cells
------------------------------------

The plan, section 3.3, now derives the export rates and holds from the two
32-word bank FIFOs and the round robin. The arrangement that the review
named holds the cells for 107 cycles in simulation, close to its estimate
of about 110. A search of about 520 arrangements in RTL simulation found a
worse one, with the 4-bit burst of ``u_part0`` starting 107 cycles into the
8-bit export of ``u_part1`` while ``u_part3`` exports: 186 cycles with eight
cells, a block of 2046 cycles. With six cells the same search found 143
cycles and a block of 2143, which overruns 2048. Neither stops the input,
because the ingress waits only for a free sample buffer, which a partition
frees when it loads its local channel 15. The worst-arrangement run holds
that arrangement and measures 8.000 cycles a beat at both cell counts.
With eight cells two cycles of the block remain. Consecutive blocks are
derived in the plan, section 3.3: the worst block carries 95 cycles into
the next one with six cells and none with eight, and the same partition's
burst in the next block starts before the 8-bit export of its neighbour.
The worst-arrangement run holds that two-block sequence (5 cycles of hold
in the second block with six cells, none with eight), and the
consecutive-block run holds exports in 8 blocks of 16 over 34 blocks; both
measure 8.000 cycles a beat at both cell counts (runs blocks-01 and
blocks-02).

6.4 D4, the released design while the derivative is open
--------------------------------------------------------

``make signoff`` runs the released levels and ``make signoff8`` the
derivative's, each with its own folders and pending rows. The package's
default stays 6, the case generator reads the default from the package and
takes CAPMAX from ``--define XENG_CELLS=N`` or ``--capmax``, and the
released design descriptions are unchanged. The six-cell netlists
synthesized after the change are byte-equal to release 1.2's at both levels
and for both kits (run cells-01).

6.5 D5, export overlap at eight cells
-------------------------------------

The review's test, a partition's local channel 0 word arriving before its
last local channel 15 word, cannot happen in this RTL: the two banks of a
partition issue in lockstep, each bank's words leave its FIFO in order,
and the round robin keeps the two FIFOs' pop counts within one, so every
word of a run leaves before any word of the next run of the same bank. The
testbench therefore checks the gap instead. At CAPMAX 5 the case holds the
output for 300 cycles at the first word of each local channel 15 export,
so that the next block's run of local channel 0 enters the bank FIFOs
while the first is held, and the bench fails unless local channel 0 of the
next block arrives within 5 output cycles of the last local channel 15
word. A run that starts only after the one before it has left reaches the
output at least 6 cycles later. A sweep of the hold from 60 to 410 cycles
gave gaps of at most 5 with the runs overlapping and of at least 6 without,
so the check is a bound on timing and not an observation of the run
queue, and the two classes touch. With the hold the gaps are 1 to 2 cycles,
and with the hold taken out every partition fails with 69 to 84. With the
hold, partition mutant 95, which overwrites the run queue, gives unexpected
words.

7. Power-recovery review
========================

7.1 E1, export reads of the accumulate banks
--------------------------------------------

At ``K = 16`` channel 0 of ``u_part0`` reaches its boundary at block 32, and
each of its 120 updates in that block must read the old accumulator to
export it. The bank reads whenever an update is not a first touch, or is a
first touch that exports (``rd_en = a0_valid && (!a0_first || a0_export)``),
so only block 0 after a start writes without reading. The capture register
``rd_q`` now loads through a gate on ``rd_take``, the read enable one cycle
later, and the operand buffers' and the tracker's capture registers load
the same way. Each memory wrapper of both kits has a port ``rd_take`` and an
assertion that a take follows a cycle with a read. ``make
read-flag-negative`` applies a patch that makes the bank take data after
every update, and the bank's bench then fails with the flag's message.

7.2 E2, gates whose enable never falls in the workload
------------------------------------------------------

No gate was removed. Each new gate either replaces the hold multiplexer of
its registers (the gate's enable is the old load enable) or loads a
pipeline stage, history register or link only on its valid. The module
equivalence runs prove eight modules equal to release 1.3 with each gate
read as a load enable, and the skid buffer and the autocorrelation link
equal on every word that leaves them while valid; the export stage's run of
that kind ends undecided, and the bank and the tracker differ from release 1.3 only in values that no output uses (macro
pins while the port is disabled), which the program compares, so they rest
on the locked runs with input gaps (``k17``, ``restart``), stops and restarts
(``control``, ``restart``) and each reset (``core_reset``, ``axi_reset``,
``resets``). One run found a fault of the new RTL before any layout: a
table entry loaded on a decision in the cycle of a start, which release 1.3
does not do; the gate's enable now excludes the start.

7.3 E3, area within the locked outlines
---------------------------------------

The floorplan script now takes the whole core outline of release 1.3 for
both cell counts. The gates took over more multiplexer area than they and
their enable logic cost, so the partition's cell area fell and its
utilization with it (run power-02).

7.4 E4, sample buffer floor
---------------------------

The plan's section 15 gives the floor per mode. The workload's share of
cycles with each buffer enabled, 0.0718, gives 74 writes and 74 reads a
block a buffer over the whole run, at the floor of 76 and 76 in a steady
block.

8. Checked and found sound
==========================

The reviews also recomputed the following and found no fault: macro sizes,
pin edges and clock-to-output times against the kit (the worst 7.71 ns leaves
about 1 ns after derate, uncertainty and setup), SRAM input hold of up to
1.38 ns at the slow corner, which is left to hold repair, the block cycle counts
``960 + 180 k`` and ``1280 + 240 k`` with caps of 5 and 3, 960 of 1024 bank words
used, one block of 8-bit samples in exactly one 256x64 buffer, the update
widths and the single halving, the bank write on the fourth edge with a
three-deep bypass, 8 tracker read-modify-writes a beat, 8704 export words an
integration, the output word fields, the paths between the two clocks and the
port paths, the IR split of 1.5 % and 1.0 %, and the pins on each edge.
