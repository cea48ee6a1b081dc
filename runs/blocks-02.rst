.. ======================================================================
.. blocks-02.rst
.. The worst two-block sequence in the bench
.. ======================================================================

==================================================
Run blocks-02: the worst two-block sequence
==================================================

1. Purpose
==========

Run blocks-01 derived what the block with the worst export hold carries
into the next one (95 cycles with six cells, none with eight) and the
second hold that would then stop the input (about 105 cycles with six
cells), but it did not find or simulate the next block with the longest
second hold. This run derives that block from the channels' start times,
puts it into the bench, and simulates it at both cell counts. The
derivation is in *Agate-XENG plan*, section 3.3.

2. Derivation
=============

At ``K = 16`` the boundary channel of each partition moves on by one local
channel a block, and a channel's mode stays as chosen at its boundary.
The offset of the burst of ``u_part0`` against the 8-bit export of
``u_part1`` can therefore take only a few values, and from one block to
the next it falls by the difference of an 8-bit and a 4-bit channel.

.. table:: Offset of the burst against the 8-bit export, in cycles

   ==========================================  =========  =========
   Quantity                                    CELLS = 8  CELLS = 6
   ==========================================  =========  =========
   a 4-bit channel, an 8-bit channel           60, 240    80, 320
   offsets possible, derived                   -60, 120,  -80, 160,
                                               300        400
   offset of the worst arrangement, simulated  107        141
   offset in the next block, derived           -60        -80
   ==========================================  =========  =========

In the next block the burst starts before the export, so the worst
two-block sequence is the worst block followed by that one. The case
``worst_boundaries`` now holds it: the 8-bit tables of ``u_part0`` change
from local channels 5, 6, 8 to 5, 6, 9 with six cells, and from 5, 6, 7, 9,
10 to 5, 6, 7, 10, 11 with eight, so that the next local channel of
``u_part0`` is at 4 bits with the same count of 8-bit channels ahead; the
tables of the other partitions are unchanged. The model test
``test_worst_boundaries_case`` now asserts the next block's modes and
boundaries, and was seen to fail on the old tables (``assert (1 == 0)`` on
the next burst's mode at both caps).

3. Simulation
=============

A temporary probe, a process in a scratch copy of the testbench that read
the hold signal of each partition, counted the cycles in which each
partition held its cells, by input block, in holds of more than 4 cycles.
The probe and its copy of the testbench are not kept in the project. Input
block ``b + 1`` is the one being received while the partitions compute
block ``b``.

.. table:: Cycles that ``u_part0`` held its cells, worst-arrangement case

   =====  ===============  ===============  ===============  ==========
   CELLS  Tables           Worst block      Next block       Cycles a
                                                             beat
   =====  ===============  ===============  ===============  ==========
   6      before this run  135 (block 23)   0 (block 24)     8.000
   6      this run         135 (block 23)   5 (block 24)     8.000
   8      before this run  165 (block 24)   0 (block 25)     8.000
   8      this run         165 (block 24)   0 (block 25)     8.000
   =====  ===============  ===============  ===============  ==========

The worst block is unchanged by the new tables, and the next block's burst
adds 5 cycles of hold with six cells, far below the threshold of about 105
that the carry of 95 cycles leaves. The case's output words matched the
model in all four runs (``BENCH PASS``), and the burst of channel 28 (six
cells) and 32 (eight) left in 274 and 299 output cycles beside the watched
exports, as before.

4. Result
=========

The derived worst two-block sequence is in the bench of all four levels
through the case ``worst_boundaries``, and holds 8.000 cycles a beat at
both cell counts. The sign-off's bench figures of the case
(``bench_worst_cycles_per_beat``) are those of the release run
(release-08). The sequence in which the worst block is followed by a hold
of over 105 cycles in the same partition cannot occur by the derivation,
which is arithmetic on the start times; the simulation covers the
sequence that the derivation gives, not every table of 8-bit channels.
