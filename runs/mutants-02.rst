.. ======================================================================
.. mutants-02.rst
.. Survivors of the partition's mutant check
.. ======================================================================

===========================================================
Run mutants-02: survivors of the partition's mutant check
===========================================================

1. Cause
========

The partition's mutant check in run signoff-01 caught 29 of 30 mutants drawn over all
modules and 17 of 20 in control logic, with 1 and 2 others proved
equivalent. Both bars were met. The four survivors below each need a test
that kills them or a reason from the RTL why no output can differ.

.. table:: Survivors of the partition's check

   ======  =======  ======================================================================
   Number  Draw     Change
   ======  =======  ======================================================================
   3       all      ``rtl/part/xeng_operands.sv:146``: ``read_here`` stuck at 1 in the
                    enable of ``u_operands.g_buffer[1].u_sram``
   95      control  ``rtl/part/xeng_sequencer.sv:208``: ``issue_slot == 2'd0`` inverted in
                    ``run_start``
   102     control  ``rtl/part/xeng_export.sv:119``: select of bit 31 of
                    ``u_export.g_bank[1].info`` inverted
   105     control  ``rtl/part/xeng_sequencer.sv:83``: ``advance && active`` stuck at 1 in
                    ``rotate``
   ======  =======  ======================================================================

The build has 6 cells (``CELLS`` in ``rtl/xeng_pkg.sv``), so a channel has
20 groups and a bank takes 3 issue slots a group. The line numbers below
are those of the current commit.

2. Setup
========

Each mutant was applied as a patch to its own copy of the RTL and switched on
in ``u_part0`` only, through a start flag taken from the instance path.
The testbench was built with the Verilator command line of the check
(``--x-initial unique``, the kit's SRAM models, ``-DFUNCTIONAL``) and run as
the check runs its mutants, with every bit starting at 1
(``+verilator+rand+reset+1``, seed 1). All seven runs of the bench were
made on each copy, and each copy counted how often the mutated logic
acted. A copy of the good RTL counted, in every partition, the cycles in
which the sequencer is held, the holds that fall on a rotation step of an
active channel, and the run starts of the export stage that find the
previous run of the bank still in flight.

3. Verdicts
===========

The verdict of each survivor is listed below. Survivor 105 is killed by
the new run ``export_hold`` and survivor 95 by the new run
``export_overlap``. Survivor 3 cannot change any output. Survivor 102 can
change an output, but only after a stream far longer than the bench's
limit, and no test for it was written.

.. table:: Verdicts

   ======  ======================  ======================================================
   Number  Verdict                 Reason
   ======  ======================  ======================================================
   3       cannot differ           the extra reads change read data only in cycles
                                   whose data is never captured
   95      killed                  ``export_overlap`` puts two runs of a bank in
                                   flight and fails on the mutant
   102     can differ, not killed  needs sequence number 128 or more, at least 2,064
                                   blocks at K = 16
   105     killed                  ``export_hold`` fails on the mutant with 30 wrong
                                   words and passes on the good RTL
   ======  ======================  ======================================================

3.1 Survivor 3
--------------

With the mutant, the macro of buffer 1 is enabled in every cycle, and in
a cycle without ``write_here`` it reads the word at ``{rd_chan,
load_spectrum, load_entry}`` (``xeng_operands.sv`` lines 146 to 148, and
``A_REN`` is ``~we`` in the wrapper). In a cycle with ``write_here`` or
``read_here`` the macro pins are the same in both designs. A read changes
no stored word, so only ``buf_rd_data[1]`` can differ, and only in the cycle
after an extra read.

``buf_rd_data[1]`` has one reader, ``captured`` (line 164), clocked through
``u_capture_gate`` with ``read1_valid && read1_sel == 1`` (line 156).
``read1_valid`` and ``read1_sel`` are ``load_active`` and ``rd_sel`` one cycle
late (lines 184 and 195), so the capture follows a cycle with
``read_here`` of buffer 1 and never an extra read. After a reset
``read1_valid`` is 0. ``capture[1]`` reaches the operand registers only
through ``entry_data`` (line 216). The monitor counted 395,184 extra reads
and no capture after one.

3.2 Survivor 95
---------------

With 3 issue slots, the mutant gives ``run_start`` at slots 1 and 2 of the
first group of an exporting channel in place of slot 0. The write of line
119 then goes to ``info[info_wr]`` and, one cycle later, to the other entry,
and ``info_wr`` toggles twice (lines 102 to 104), so both entries hold the
new run and ``info_wr`` is left unchanged. The good RTL writes one entry
and toggles once. ``bank_word`` reads ``info[info_rd]`` (line 137), and
``info_rd`` toggles at the end of each run (lines 105 to 112). As long as a
run is fully popped before the next run starts, both designs read the
entry of the current run with the same content, so the words are equal.
When a run of a bank is still in flight at the next run start, the mutant
overwrites its entry, and its remaining words carry the next channel,
gain and sequence number.

No run reached that state. The monitor counted 0 run starts with a run in
flight in every partition over all eight runs. At K of 16 or more, a
partition exports one channel a block, so two runs meet only when the
exporting channel is the last of one block and the next block's exporting
channel is the first of the following block (for ``u_part0`` local channels
15 and 0 at K = 16, blocks 31 and 32), and only if the second block is
already buffered. ``export_hold`` stalls the output for 5,000 cycles during
block 31 to reach this state, but the input stopped with the output, so
``u_part0`` started channel 0 about 1,160 cycles after the last word of
channel 15 had left (3,000 cycles gave the same result).

The state is reachable. ``run_start`` (``xeng_sequencer.sv`` line 208)
needs only ``advance``, which is ``!hold``, and the first issue of an
exporting channel. ``hold`` (``xeng_export.sv`` line 146) keeps the words
of a bank that are reserved or queued below the FIFO depth of 32 and does
not look at ``info_rd`` or ``info_wr``, so a run starts as soon as its
bank has a free slot, with up to 31 words of the run before still queued,
as the comment at lines 45 to 49 expects. Channels 15 and 0 run back to
back when the next block is already in the other sample buffer, which
happens when the partition is slower than the input. With mostly 4-bit
channels a block takes 1,280 cycles in the partition against 2,048 of
input, so the partition waits for every block. The workload's three 8-bit
channels a partition take 2,000 cycles a block, so the partition falls
behind, and in the workload run channel 0 starts 4 cycles after the last
word of channel 15 has left, because the output is always ready. In
``export_hold`` the stalled output also stops the input, because the
ingress takes no exporting beat while two autocorrelation groups wait
(``xeng_ingress.sv`` lines 79 and 85).

The new run ``export_overlap`` uses the workload channels (seed 14,
``K = 16``, 33 blocks without gaps) with the output ready three cycles in
four at random. It gives 9,248 words in 69,780 cycles. Every partition
meets the state once, with 9 to 15 words of the older run still queued
(``u_part3`` at cycle 43,123, ``u_part0`` at cycle 67,694). The mutant in
``u_part0`` alone fails the run with 16 words wrong, in each other
partition alone with 20 to 27, and in all four with 87. The good RTL
passes, also from random start states (seeds 2 to 4) and in the
four-state simulator.

.. code-block:: text

   ERROR at 651056000 (cycle 67705): unexpected word 001080a2016bff90 in export_overlap (chan 0 i 2 j 10 kind 0 seq 1)
   export_overlap: 9232 words received, 16 missing, 16 unexpected, 0 after block 32
   BENCH FAIL (10 errors)

3.3 Survivor 102
----------------

``info`` is held as a register of 32 bits with enable ``run_start``, and the
select of bit 31 (``info[1][15]``) is inverted. The bit is therefore written
from ``run_info[15]`` at the run starts into entry 0 and kept at those into
entry 1. ``run_info[15]`` is ``issued[18]``, descriptor bit 23, which is bit
7 of the sequence number of the ending integration (``xeng_sequencer.sv``
line 210, ``xeng_smp_writer.sv`` line 107). A run in entry 1 thus shows the
bit of the last run that started in entry 0. The words differ only when
that bit differs from the run's own.

The sequence number counts the exported integrations of a slot from 0 at
each stream start (``xeng_requant.sv`` lines 118 to 127), so bit 7 is 0
until the 129th export of a slot. At the minimum K of 16 that is block
2,064, about 528,000 beats and 4.2 million cycles at one beat in 8 cycles.
The bench runs up to 40 blocks, and the monitor saw no run start with bit 7
set. The mutant bit differed from the RTL's in 52,758 cycles, and no word
was popped from entry 1 in any of them. A stream of that length is far
beyond the bench's time limit of 30 seconds a run, so no test was written.

3.4 Survivor 105
----------------

With ``advance && active`` at 1, ``rotate`` is ``step_last && rotate_next``.
Without ``active`` the step is 0 (lines 89 to 110) and ``step_last`` is 0, so
the mutant acts only while ``hold`` is 1 on the last step of a group
before a rotation (groups 7 and 15 at 6 cells). The step is frozen then,
and ``rotated_stored`` turns by 3 paths in every held cycle
(``xeng_operands.sv`` lines 272 to 290). Unless the hold lasts a multiple
of 16 cycles, the next groups use wrong B operands.

In the seven runs, ``u_part0`` was held at such a step once, for 17 cycles
in ``k20``, during the zero fill at the end, where all operands are 0, and
the run passed. ``export_hold`` keeps the output ready in about one cycle of
three through block 30, so every partition fills its export stage and
stops at every step. On the good RTL ``u_part0`` was held 157 times at a
rotation step, 15 of them holds of a length that is not a multiple of 16.
The mutant copy failed:

.. code-block:: text

   ERROR at 697271000 (cycle 72511): unexpected word 001300720017ff20 in export_hold (chan 0 i 2 j 7 kind 0 seq 1)
   export_hold: 9218 words received, 30 missing, 30 unexpected, 0 after block 32
   MUTANT xeng_top_tb.dut.u_part0.u_sequencer extra rotations 157, of them while inactive 0
   BENCH FAIL (10 errors)

4. New run
==========

The test patch adds the run ``export_hold`` (``+test=export_hold``)
to the testbench, with output mode 3 (ready one cycle in three at random),
and the case ``export_hold`` to the case generator (seed 13, K = 16,
33 blocks, 4-bit mixed channels, 9,248 words). Its ``.set`` and ``.exp`` were
written by the generator. The note of the case and two comments were
reworded after the runs, which changes only comment and header lines.
It kills survivor 105. It was seen to fail on
the copy with mutant 105 and to pass on the good RTL. It passes on the
copies with mutants 95 and 102. The run is now listed in the bench of
both levels (``design.json`` and ``designs/xeng_part.json``).

The partition's bench, coverage and mutant checks were then run again by
the sign-off command with the new run, on the synthesized netlist of run
signoff-01 (``--only bench,coverage,mutants``). The check drew the same
mutants and caught 105, as quoted below.

.. code-block:: text

   PASS  bench        11 of 11 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  mutants      2 of 2 items passed, 360 s
   mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   note: survivor 3 (all): rtl/part/xeng_operands.sv:146: u_operands.g_buffer[1].read_here stuck at 1 ...
   note: survivor 95 (control): rtl/part/xeng_sequencer.sv:208: 'issue_slot == 2'd0' inverted ...
   note: survivor 102 (control): rtl/part/xeng_export.sv:119: bit 1 of 'info[info_wr] <= run_info' inverted ...


The run ``export_overlap`` was added the same way (section 3.2), and the
partition's and the top's bench, coverage, gate-level and mutant checks
were run again with both new runs, on the netlists of run signoff-01
(``--only bench,coverage,mutants,gatesim``). Every gate-level run passed
from all start states. The partition's check caught 95 as well, and the
top's kept its figures.

.. code-block:: text

   xeng_part  PASS  bench 12 of 12, coverage 3 of 3, gatesim 18 of 18, mutants 2 of 2
   mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   note: survivor 3 (all): rtl/part/xeng_operands.sv:146: ...
   note: survivor 102 (control): rtl/part/xeng_export.sv:119: ...
   xeng_top   PASS  bench 13 of 13, coverage 3 of 3, gatesim 18 of 18, mutants 2 of 2
   mutants all 86.667 % (at least 85), 26 of 30 caught
   mutants control 95 % (at least 70), 19 of 20 caught

5. Runs
=======

The runs on patched copies are listed below, summed over the seven runs of the bench.
Every run ended with ``BENCH PASS``.

.. table:: Runs on patched copies of the RTL (all seven runs each)

   ===============  ======  ==========================================================
   Copy             Passed  Activity of the change over the seven runs
   ===============  ======  ==========================================================
   good RTL         7 of 7  0 run starts with a run in flight, in all 4 partitions;
                            ``u_part0`` held 1 time at a rotation step (17 cycles)
   mutant 3         7 of 7  395,184 extra reads of buffer 1, 0 captured
   mutant 95        7 of 7  84 extra run starts, 42 starts moved off slot 0
   mutant 102       7 of 7  22 writes of bit 31 with entry 0, 52,758 cycles with
                            the bit changed, 0 pops of entry 1 in them
   mutant 105       7 of 7  17 extra rotations, all in ``k20``
   ===============  ======  ==========================================================

The new run gave the results below.

.. table:: Run ``export_hold``

   ===============  ======  ==========================================================
   Copy             Result  Activity
   ===============  ======  ==========================================================
   good RTL         pass    9,248 words; ``u_part0`` 157 holds at a rotation step,
                            0 run starts with a run in flight
   mutant 105       fail    157 extra rotations, 30 words wrong
   mutant 95        pass    34 extra run starts
   mutant 102       pass    9 writes with entry 0, 0 pops of entry 1 with the bit
                            changed (run with the 3,000 cycle stall)
   ===============  ======  ==========================================================

.. table:: Before and after

   ==========================  ===================  ===================  ===================
   Figure                      partition check      with                 with both new runs
                               (signoff-01)         ``export_hold``
   ==========================  ===================  ===================  ===================
   survivors with an answer    0 of 4               4 of 4               4 of 4
   survivors killed by a test  0                    1 (105)              2 (105, 95)
   control mutants caught      17 of 20 (85 %)      18 of 20 (90 %)      19 of 20 (95 %)
   ==========================  ===================  ===================  ===================

6. Not checked
==============

* The check's bench builds the mutated netlist as the module ``xeng_part``,
  so its mutants act in all four partitions, not only in ``u_part0``. The
  patched copies switched the mutants on in ``u_part0`` only, and runs with
  all four partitions mutated were not made.
* Survivor 102 stays open. It can change an output, and no test reaches
  the state that it needs within the bench's limit of 30 seconds a run.
* ``export_overlap`` meets its state with a margin of 9 to 15 queued
  words under a fixed pattern of output readiness, so a change of the
  partition's timing can move the run away from it. It was generated and
  run for the build of 6 cells only.
* The runs on patched copies started from all ones only. Random starts were not run.
* Mutant 3 was not run with ``export_hold``, and mutant 102 only with the
  first version of its stall (3,000 cycles).
* A stream of 2,064 blocks or more for survivor 102 was not run.
* The reasons of section 3 are read from the RTL and were not proved by a
  tool.
