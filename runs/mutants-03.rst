.. ======================================================================
.. mutants-03.rst
.. Long bench run that kills survivor 102
.. ======================================================================

==========================================================
Run mutants-03: sequence numbers past 127, survivor 102
==========================================================

1. Cause
========

Survivor 102 of the partition's mutant check (run mutants-02, section
3.3) inverts the select of bit 31 of ``u_export.g_bank[1].info``: bit 15
of the second entry of export bank 1's run information queue is written
at the run starts into the first entry and kept at those into the second.
That bit carries bit 7 of the sequence number. A run read from the second
entry then shows the bit of the last run that started in the first, and a
word differs only when the two differ.

The queue's write pointer (``info_wr``) toggles at each run start and is
cleared only by ``rst_n``. At ``K = 16`` every partition exports one channel
a block from block 16 on, and each bank starts one run with each export.
Bit 7 of the sequence number is first set in the export of block 2064
(slot 0, seq 128), after block 2063 exported seq 127. From a reset, 2048
runs precede it in each bank, so it goes into the first entry, and the
second entry then shows its bit with the next run: no word differs. The
mutant is seen only if the run of block 2064 goes into the second entry,
that is after an odd number of earlier runs, for instance one earlier
stream with one export.

2. Test
=======

The new test ``seq_wrap`` of the top testbench (``+test=seq_wrap``) programs
the workload case (``K = 16``) and runs two streams: one of 17 blocks, whose
block 16 exports slot 0 once, and one of 2081 blocks, which takes every
slot past seq 128. A stream of 2081 blocks is too long for expected words,
so the words are checked by their headers: each export of a channel must
be one run of 136 words (120 cross, 16 auto) that all carry seq ``n mod
256`` for the channel's ``n``-th export of the stream, and every boundary
from block ``K`` to the last block must have exported. Values, baselines and
the order within a run are not checked by this test.

``make seq-wrap-bench`` builds the two-state bench from the RTL with the
kit's SRAM models and a clock gate model written from the Liberty
(``scripts/gate_models.py``), runs it with every bit starting at 1, as the
mutant check does, and requires ``BENCH PASS`` and a highest seq of 129.
``make seq-wrap-mutant`` applies ``tests/cases/seq_wrap/mutant_102.patch`` to
a copy of the RTL in the build folder, in every partition, and requires
``BENCH FAIL``. Both are steps of ``make signoff``. The run is not part of
the sign-off command's bench, whose runs may take 30 seconds each, so the
command's own mutant check still counts 102 as a survivor.

3. Result
=========

Both runs were made at commit ``cf1913a``, on two cores each, side by
side. The RTL passed; the mutant copy failed at cycle 4,266,173, in the
export of the second stream's block 2064, where channel 0's export 128
broke off after 17 words.

.. code-block:: text

   RTL
   seq_wrap first stream: 544 words received in 17 blocks, 0 runs out of order, highest seq 0
   seq_wrap second stream: 1123360 words received in 2081 blocks, 0 runs out of order, highest seq 129
   seq_wrap: 4301012 cycles
   BENCH PASS

   mutant 102
   ERROR at 41023524000 (cycle 4266173): channel 0: export 128 (seq 128) ended after 17 words; next word 000080980c231c40 has seq 0
   seq_wrap second stream: 1123360 words received in 2081 blocks, 960 runs out of order, highest seq 248
   BENCH FAIL (964 errors)

The first wrong word, ``000080980c231c40``, is a cross word of channel 0
from bank 1 with seq 0 in place of 128. Each run took about five minutes
of wall time (4.3 million cycles), and the build about one and a half.

.. table:: Before and after

   ==================================  ===============  ===============
   Figure                              mutants-02       mutants-03
   ==================================  ===============  ===============
   highest sequence number reached     1                129
   partition survivors without a       1 (102)          0
   test that kills them
   partition survivors that cannot     1 (3)            1 (3)
   change an output
   ==================================  ===============  ===============

4. Not checked
==============

The run checks headers, not values. The run on the sign-off bench's own
build (its Verilator options and SRAM models) was not made; the project's
build uses the same kit models and the same start with every bit at 1.
