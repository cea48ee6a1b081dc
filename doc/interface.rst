.. ======================================================================
.. interface.rst
.. Ports, registers and behaviour seen at the boundary
.. ======================================================================

==========================
Agate-XENG interface
==========================

1. Overview
===========

Agate-XENG (``xeng_top``) correlates 64 frequency channels of 16 signal
paths. Channel-samples arrive on a 256-bit valid/ready input, and finished
accumulators leave on a 64-bit valid/ready output. It is configured over
AXI4-Lite. The core runs on ``clk`` (104 MHz), the register file on
``s_axi_aclk`` (52 MHz), which is ``clk`` divided by two outside the block,
with its rising edges aligned to every second rising edge of ``clk``.

All figures in this document are exact. Verification is done against them.

2. Top-level ports
==================

The top-level ports are listed in the table below. All ports are sampled or
driven on the rising edge of the clock named in the table.

.. table:: ``xeng_top`` ports

   =================  =====  =====  ============  ==========================================
   Port               Dir    Width  Clock         Function
   =================  =====  =====  ============  ==========================================
   clk                in     1      -             core clock, 9.615 ns
   rst_n              in     1      async         core reset, active low
   in_valid           in     1      clk           ingress beat valid
   in_ready           out    1      clk           ingress beat accepted when both are 1
   in_first           in     1      clk           beat is channel 0 of a spectrum
   in_data            in     256    clk           16 paths, see 3.1
   out_valid          out    1      clk           output word valid
   out_ready          in     1      clk           output word taken when both are 1
   out_data           out    64     clk           output word, see 4
   s_axi_aclk         in     1      -             register clock, 19.23 ns
   s_axi_aresetn      in     1      async         register reset, active low
   s_axi_awvalid      in     1      s_axi_aclk    write address valid
   s_axi_awready      out    1      s_axi_aclk    write address ready
   s_axi_awaddr       in     8      s_axi_aclk    write byte address
   s_axi_wvalid       in     1      s_axi_aclk    write data valid
   s_axi_wready       out    1      s_axi_aclk    write data ready
   s_axi_wdata        in     32     s_axi_aclk    write data
   s_axi_wstrb        in     4      s_axi_aclk    write byte strobes
   s_axi_bvalid       out    1      s_axi_aclk    write response valid
   s_axi_bready       in     1      s_axi_aclk    write response ready
   s_axi_bresp        out    2      s_axi_aclk    OKAY (0) or SLVERR (2)
   s_axi_arvalid      in     1      s_axi_aclk    read address valid
   s_axi_arready      out    1      s_axi_aclk    read address ready
   s_axi_araddr       in     8      s_axi_aclk    read byte address
   s_axi_rvalid       out    1      s_axi_aclk    read data valid
   s_axi_rready       in     1      s_axi_aclk    read data ready
   s_axi_rdata        out    32     s_axi_aclk    read data
   s_axi_rresp        out    2      s_axi_aclk    OKAY (0) or SLVERR (2)
   scan_en            in     1      -             scan shift enable, 0 in function
   test_mode          in     1      -             test mode, 0 in function
   scan_in            in     4      -             scan chain inputs
   scan_out           out    4      -             scan chain outputs (0 in RTL)
   =================  =====  =====  ============  ==========================================

3. Ingress
==========

3.1 Beat format
---------------

A beat carries one channel-sample of all 16 paths. Path ``k`` (0 to 15)
occupies ``in_data[16k+15:16k]``. Its real part is ``in_data[16k+7:16k]`` and
its imaginary part ``in_data[16k+15:16k+8]``, both 8-bit two's complement.

A spectrum is 64 beats, channels 0 to 63 in order. A block is four spectra
(256 beats). Beat ``n`` of a stream (counted from 0 at the start beat) is
channel ``n mod 64`` of spectrum ``(n div 64) mod 4`` of block ``n div 256``.

3.2 Handshake and start
-----------------------

A beat is accepted on a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both 1. In ``run``, the core accepts at most one beat every 8
cycles, counted from the start beat. In ``wait`` it can accept a beat every
cycle. ``in_valid`` may be held high, and the source must hold the beat until it is
accepted.

The ingress has four states.

.. table:: Ingress states

   ===========  ==========  ===========================================================
   State        in_ready    Behaviour
   ===========  ==========  ===========================================================
   idle         0           ENABLE (as seen by the core) is 0
   wait         1 (a)       ENABLE is 1; beats without ``in_first`` are accepted and
                            dropped; the first beat with ``in_first`` is accepted as
                            beat 0 of a new stream (block 0, channel 0)
   run          pulses      beats are accepted at the tracker's rate, at most one in 8
                            cycles; fewer while any later stage is full
   stop         0           ENABLE fell; the rest of the current block is filled with
                            zero beats made inside the core, then the core drains
   ===========  ==========  ===========================================================

(a) In ``wait``, ``in_ready`` is 1 once ``u_part0`` reports its buffer free,
which it does within 16 cycles of the release of ``rst_n``, the response to
the write that sets ENABLE or the end of the drain, whichever is last. A beat accepted in
the cycle in which the core sees ENABLE fall is dropped, even with
``in_first``.

The channel counter is authoritative. In ``run``, an ``in_first`` on a beat
that is not channel 0, or its absence on channel 0, sets the sticky
``STATUS.FRAMING_ERR`` and the beat is taken as counted.

3.3 Stop and drain
------------------

When the core sees ENABLE fall in ``run``, it accepts no further input. It
fills the remaining channel-samples of the current block with zero beats
(all paths 0 + 0j) at one beat per 8 cycles, so the block completes. If ENABLE
falls exactly between blocks, no zero beat is made. Boundaries that fall in
this last block behave as usual, so the integrations that end there are
exported. All other open integrations are discarded. The core is drained
when every export has been accepted at ``out_data`` and all partitions
have reported idle for 16 consecutive cycles. ``STATUS.BUSY`` then
falls, and the ingress returns to ``idle``, or to ``wait`` if ENABLE is set
again.

4. Output word
==============

Each exported accumulator is one 64-bit word on ``out_data``. The order of
words is free: words of different channels, baselines, partitions and kinds
may leave in any order. Every word is sent exactly once.

.. table:: Output word fields

   ========  =====  ===============================================================
   Bits      Name   Content
   ========  =====  ===============================================================
   31:0      value  cross: {re_m[13:0], im_m[13:0], e[3:0]}; auto: 32-bit sum
   35:32     i      first path of the baseline; auto: the path
   39:36     j      second path (i < j); auto: equal to i
   45:40     chan   channel, 0 to 63
   46        kind   0 cross-product, 1 autocorrelation
   47        mode   mode of the integration: 0 4-bit, 1 8-bit
   50:48     gain   gain exponent of the integration (0 in 8-bit mode)
   51        sat    cross: 1 when the accumulator saturated; auto: 0
   59:52     seq    integration sequence number of the channel, modulo 256
   63:60     -      0
   ========  =====  ===============================================================

Mode, gain and sequence number are those of the integration that the word
closes, for both kinds. A cross value is ``re = re_m * 2^(e + 5 mode)`` and ``im = im_m * 2^(e + 5 mode)``,
in units of the squared sample step (``2^g`` input steps in 4-bit mode, one
input step in 8-bit mode). A saturated accumulator is sent as ``e = 15`` with
both mantissas -8192 and ``sat = 1``.

5. Processing
=============

5.1 Partitions and slots
------------------------

Channel ``c`` belongs to partition ``p = c mod 4`` as local channel
``l = c div 4``. Its slot is ``s = (l - 4p) mod 16``. With ``K`` the integration
length in blocks, the slot offset is ``o = floor(s K / 16)``.

Channel ``c`` has a boundary in block ``b`` when ``b = 0``, or when ``b >= o``
and ``(b - o) mod K = 0``. A boundary starts a new integration. At a boundary in
block ``b >= K`` the integration that ends (blocks ``b - K`` to ``b - 1``) is
exported. The integration that a stream starts with is exported only when it
began at a true boundary (slot 0), so the partial first integration of every
other slot is discarded.

The sequence number counts exported integrations per slot, from 0 at the
first export after a start, modulo 256. The four channels of a slot share it.

5.2 Tracker
-----------

For every beat and path ``k``, ``pow_k = re^2 + im^2`` (0 to 32768) of the
8-bit input. The tracked power ``P`` is a 32-bit unsigned value with 16
fraction bits, held per channel and path:

* first beat of the channel after a start: ``P = pow * 2^16``
* otherwise: ``P = P + floor((pow * 2^16 - P) / 2^T)``, with ``T`` from
  ``TRACK_SHIFT``

The level of a channel at a beat is ``L = max_k floor(P_k / 2^16)``, taken
after the beat's update.

The autocorrelation ``A`` (32-bit unsigned) of each channel and path is set
to ``pow`` on every boundary beat and incremented by ``pow`` on every other
beat. On an exported boundary, the value before the beat is sent as an auto
word. A boundary beat is the channel's beat in spectrum 0 of a boundary block.

5.3 Requantizer
---------------

Mode and gain of a channel change only on its boundary beats, and hold for the
whole integration. On a boundary beat, with ``n8`` the number of other channels
of the same partition now in 8-bit mode, counting only channels that have had
their boundary beat in this stream:

* 8-bit mode if ``L >= BURST_LEVEL`` and ``n8 < CAP8``, with gain 0
* otherwise 4-bit mode, with ``g`` the smallest value in 0 to 7 for which
  ``floor(L / 4^g) <= GAIN_TARGET``, or 7 if there is none

The boundary beat itself is already processed in the new mode. A 4-bit
sample is ``q = clip(floor((x + h) / 2^g), -7, +7)`` for each real and
imaginary part ``x``, with ``h = 2^(g-1)`` for ``g > 0`` and ``h = 0`` for
``g = 0``. An 8-bit sample is ``x`` itself, held as a signed high plane
``x div 16`` (floor) and an unsigned low plane ``x mod 16``.

5.4 Cross-products and accumulation
-----------------------------------

For baseline ``(i, j)``, ``i < j``, and each block, the update is the sum over
the four spectra ``t`` of the block of ``a(t) conj(b(t))`` with ``a = x_i`` and
``b = x_j`` the requantized samples:

* ``u_re = sum_t (a_re b_re + a_im b_im)``
* ``u_im = sum_t (a_im b_re - a_re b_im)``

Each accumulator holds mantissas ``m_re``, ``m_im`` and exponent ``e``.
With ``s = e + 5 mode`` and the dither ``D = bitrev14(b mod 16384)`` (the
14-bit block number, bits reversed), each part of the update is aligned as
``a = floor((u 2^14 + D 2^s) / 2^(s + 14))`` and added: ``r = m + a``.

* a saturated accumulator (``e = 15``, both mantissas -8192) is unchanged
* if both sums lie in -8191 to +8191: ``m = r``
* else if ``e < 15``: ``m = floor(r / 2)`` for both parts, and ``e = e + 1``
* else the accumulator saturates

The first update of an integration is applied to ``m = 0``, ``e = 0``, and the
old value is exported if the boundary is exported.

The dither makes the truncated, aligned updates average to the true update
over consecutive blocks, so small updates are not lost at large exponents.

6. Registers
============

The register file is AXI4-Lite, 32-bit, at byte addresses below. Address bits 1:0
are ignored. Reads of unused addresses return 0 with OKAY. Writes to read-only or unused addresses
are ignored with OKAY. Partial strobes write only the strobed bytes, and the
range check applies to the resulting value.

.. table:: Registers

   =======  ============  ======  ============  =======================================================
   Address  Name          Access  Reset         Content
   =======  ============  ======  ============  =======================================================
   0x00     CTRL          RW      0             bit 0 ENABLE, bits 31:1 read 0
   0x04     STATUS        RO      core's flags  bit 0 BUSY, bit 1 FRAMING_ERR
   0x08     INTEG_BLOCKS  RW      16            integration length K, 16 to 16384
   0x0C     TRACK_SHIFT   RW      4             tracker time constant T, 0 to 15
   0x10     BURST_LEVEL   RW      0xFFFF        level for 8-bit mode, 0 to 65535
   0x14     GAIN_TARGET   RW      12            level target of the gain choice, 0 to 65535
   0x18     CAP8          RW      CAPMAX        8-bit channels per partition, 0 to CAPMAX
   0x1C     INFO          RO      -             bits 3:0 CELLS, bits 7:4 CAPMAX
   =======  ============  ======  ============  =======================================================

``CAPMAX`` is 5 with 8 multiply cells and 3 with 6. INTEG_BLOCKS,
TRACK_SHIFT, BURST_LEVEL, GAIN_TARGET and CAP8 are the stream registers.

Write responses:

* a write to a stream register while ENABLE or BUSY is 1 gets SLVERR, and the
  register is unchanged
* a write to a stream register with a value out of its range gets SLVERR, and
  the register is unchanged
* a write that leaves ENABLE at 1 while BUSY is 1 gets SLVERR, and CTRL is
  unchanged
* clearing ENABLE is always accepted

BUSY and FRAMING_ERR are read through two-stage synchronizers on
``s_axi_aclk``. BUSY rises when the core starts a stream and falls when the
core has drained after a stop. FRAMING_ERR is cleared when a stream starts
and by ``rst_n``.

The core copies the stream registers while it waits for ``in_first`` with
ENABLE set, so a later write or an AXI reset cannot change a running stream.
ENABLE reaches the core through a two-stage synchronizer on ``clk``.

The write and read channels are independent. A write needs both its address
and data, in either order. Each channel holds one transfer at a time.

7. Resets
=========

.. table:: Resets

   ===============  ==============  ===================================================
   Reset            Minimum length  Effect of this reset alone
   ===============  ==============  ===================================================
   rst_n            8 clk cycles    core state cleared, FRAMING_ERR included, exports
                                    in flight lost, ``in_ready`` and ``out_valid`` 0;
                                    registers kept, so with ENABLE still 1 the core
                                    waits for ``in_first`` and starts a new stream at
                                    block 0
   s_axi_aresetn    4 s_axi_aclk    registers to reset values, ENABLE 0, AXI ready
                    cycles          and valid outputs 0; the core stops as in 3.3.
                                    BUSY and FRAMING_ERR keep the core's values from
                                    the first read after the release
   ===============  ==============  ===================================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. The release latency, from the rising edge of a
reset to the first cycle in which a ready output of its domain can be 1, is
not fixed by the interface. It can change by a cycle with the phase of the
release against the clock, so a source or master must wait for the ready
outputs and not count cycles. Only a lower bound is guaranteed. After
``rst_n`` rises, ``in_ready`` stays 0 for at least 3 cycles. After
``s_axi_aresetn`` rises, the AXI ready outputs stay 0 for at least 2 cycles
of ``s_axi_aclk``.

SRAM contents are not cleared. The first beat of every channel after a start
writes tracked power and autocorrelation without reading them, and block 0
writes every accumulator without reading it.

8. Throughput
=============

With ``in_valid`` held high and ``out_ready`` high, the core accepts one beat
every 8 cycles, as long as no partition has more than CAPMAX channels in 8-bit
mode. A block of a partition takes ``960 + 180 k`` cycles of its multiply cells
with 8 cells, or ``1280 + 240 k`` with 6, for ``k`` channels in 8-bit mode,
against 2048 cycles of input.

With ``out_ready`` held at 1, the last word of the integrations that end in
a block leaves ``out_data`` within 4,096 cycles of the beat that completes
the block, and BUSY reads 0 within 6,400 cycles of the response to the write
that clears ENABLE.

9. Partition ports
==================

Each ``xeng_part`` is identical, and is instantiated with no parameter
override. The north chain is ``u_part0`` then ``u_part1``, the south chain
``u_part2`` then ``u_part3``. Every port is registered inside the partition.

.. table:: ``xeng_part`` ports

   ===============  =====  =====  ==================================================
   Port             Dir    Width  Function
   ===============  =====  =====  ==================================================
   clk              in     1      core clock
   rst_n            in     1      reset from the top, synchronized again inside
   test_mode        in     1      reset synchronizer bypass
   scan_en          in     1      scan shift enable, clock gate test enable
   scan_in          in     4      scan chain inputs
   scan_out         out    4      scan chain outputs (0 in RTL)
   smp_in_valid     in     1      sample chain word valid
   smp_in_dest      in     1      0 this partition, 1 the next one
   smp_in_kind      in     1      0 sample word, 1 descriptor
   smp_in_data      in     32     sample chain word
   smp_in_free      out    2      bit 0 own buffer free, bit 1 next partition's
   smp_in_idle      out    2      bit 0 own partition idle, bit 1 next partition's
   smp_out_valid    out    1      forwarded word valid
   smp_out_kind     out    1      forwarded kind
   smp_out_data     out    32     forwarded word
   smp_out_free     in     1      next partition's own free flag
   smp_out_idle     in     1      next partition's own idle flag
   exp_in_valid     in     1      export word from the upstream partition
   exp_in_ready     out    1      registered ready
   exp_in_data      in     57     export word
   exp_out_valid    out    1      export word valid
   exp_out_ready    in     1      downstream ready
   exp_out_data     out    57     export word
   ===============  =====  =====  ==================================================

9.1 Sample chain
----------------

The sample chain has no backpressure. A partition takes words with
``dest = 0`` and forwards words with ``dest = 1`` on ``smp_out`` one cycle
later. A forwarded word is always for the next partition, so it carries no
destination, and the top ties ``smp_in_dest`` of ``u_part1`` and ``u_part3``
to 0. The distributor sends, for each block, each
partition's beats in stream order. Before the spectrum-0 beat of each local
channel it sends one descriptor word.

.. table:: Descriptor word

   =======  ==========================================================
   Bits     Content
   =======  ==========================================================
   3:0      local channel l
   4        new mode (1 8-bit)
   7:5      new gain
   8        boundary: first block of a new integration
   9        export the ending integration
   10       first descriptor of a block
   11       first block of a stream (block 0)
   12       mode of the ending integration
   15:13    gain of the ending integration
   23:16    sequence number of the ending integration
   31:24    0
   =======  ==========================================================

A 4-bit beat is four sample words. Word ``w`` holds paths ``4w`` to ``4w+3``,
path ``4w+n`` in bits ``8n+7:8n``, real part in the low nibble and imaginary
part in the high nibble (each a 4-bit two's complement value -7 to +7). An
8-bit beat is eight sample words. Word ``w`` holds paths ``2w`` and ``2w+1``
in the input format of 3.1.

The distributor sends the first descriptor of block ``b`` to a partition only
when that partition's free flag is 1. The free flag of a partition is 1 when
the sample buffer that block ``b`` will be written into has been read
completely for block ``b - 2``. A partition is idle when no written block
waits or is being computed and its export stage and skid buffers are empty.
Bit 1 of ``smp_in_free`` and ``smp_in_idle`` repeats the next partition's
flags one cycle later. The top ties ``smp_out_free`` and ``smp_out_idle`` of
``u_part1`` and ``u_part3`` to 1. A flag may lag the words that change it by
up to 4 cycles.

9.2 Export chain
----------------

The export chain uses a registered valid/ready handshake with a two-entry
skid buffer at every hop. A partition merges its own export words with those
arriving on ``exp_in`` in any order.

.. table:: Export word

   =======  ====================================================================
   Bits     Content
   =======  ====================================================================
   31:0     accumulator value, as in the output word
   35:32    i
   39:36    j
   43:40    local channel
   44       1 for a word forwarded from ``exp_in``, 0 for the partition's own
   45       mode of the integration
   48:46    gain of the integration
   56:49    sequence number
   =======  ====================================================================

The merger finds the partition from the chain and bit 44 (north chain:
``u_part0`` when 1, ``u_part1`` when 0; south chain: ``u_part2`` when 1,
``u_part3`` when 0), and the channel as ``4 l + p``.
