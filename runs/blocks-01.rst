.. ======================================================================
.. blocks-01.rst
.. Throughput over consecutive blocks with export holds
.. ======================================================================

=======================================================
Run blocks-01: throughput over consecutive worst blocks
=======================================================

1. Purpose
==========

The worst arrangement of block boundaries takes 2,046 of 2,048 cycles with
eight cells and 2,143 with six, which the input rides through because a
partition frees its sample buffer at its local channel 15. This run asks
whether such a block carries an overrun or an export hold into the next
one. The derivation is in *Agate-XENG plan*, section 3.3. The bench gains a
case of consecutive blocks with holds, and the released levels' bench now
runs the worst arrangement too.

2. What a block carries
=======================

Temporary probes, bound into the partitions and the ingress in a build
folder of the simulator and not kept in the project, logged each
partition's block start, buffer release and channel loads in the
worst-arrangement case. The figures are listed below.

.. table:: Worst block and the next one, in cycles

   ==========================================  =========  =========
   Quantity                                    CELLS = 8  CELLS = 6
   ==========================================  =========  =========
   block with the worst hold                   2046       2143
   buffer freed after the block start          1935       1992
   lateness carried into the next block        0          95
   next blocks                                 at cap     2000, 2001
   input blocks held up                        none       none
   ==========================================  =========  =========

With eight cells the worst block ends before the next one is buffered, so
nothing carries over. With six cells the next block starts 95 cycles late,
makes up 48 cycles a block, and the partition is on time after two blocks.
By arithmetic on the hold times, a second hold of more than about 105 cycles in the
next block of the same partition would stop the input with six cells, and
one of about 299 cycles with eight. A partition exports at 8 bits in at
most CAPMAX blocks of 16, and the 8-bit counts that make the worst
arrangement cannot recur in one partition in the next block, so no run of
16 blocks can hold the worst arrangement in each.

3. Bench case
=============

The new case ``worst_sequence`` (``tests/cases/worst_sequence`` and its
CAPMAX 5 copy, written by ``model/gen_cases.py``) runs 34 blocks at
``K = 16``, 18 of them exporting in a row, with a 4-bit boundary burst held
behind an 8-bit export on its chain in 8 blocks of every 16, as many as the
caps allow. In 4 of them the burst is in the first partition of a chain
with its local channels 14 and 15 at 4 bits. The bench checks every output
word against the model, prints ``FIGURE cycles_per_beat`` as the workload
does and ``FIGURE longest_block_cycles``, and fails above 8.0 cycles a
beat, or above ``+max_cycles_per_beat=`` where that is given.

.. table:: Consecutive-block case under the simulator

   =====  ===============  ====================  ======================  ======
   CELLS  Cycles a beat    Longest input block   Words, missing,         Result
                                                 unexpected
   =====  ===============  ====================  ======================  ======
   8      8.000            2048                  9,792, 0, 0             pass
   6      8.000            2048                  9,792, 0, 0             pass
   6      8.000, limit     \-                    \-                      fail
          lowered to 7.9
   =====  ===============  ====================  ======================  ======

The last row is the check seen to fail on a bad bound
(``ERROR ... 8.000 cycles a beat, more than 7.900``).

The sign-off's bench of all four levels now runs the case, and the
released levels also run ``worst_boundaries``. The figures of the
sign-off's bench runs are those of the release run (release-08), which
records them in the run table.

4. Not done
===========

The case holds exports in 8 blocks of 16, but its holds are shorter than
the worst: the probes saw holds of up to 28 cycles with six cells and 58
with eight, against 143 and 186 in ``worst_boundaries``. The two-block
sequence with the worst hold followed by a further hold in the same
partition was not found by the search, and the 105-cycle threshold at six
cells is arithmetic, not simulated. A search over the channel tables
against the simulator for the longest second hold was not done. No
failure was found, so no item was added to ``signoff/pending``.

Run blocks-02 later derived the worst two-block sequence from the
channels' start times and added it to the worst-arrangement case.
