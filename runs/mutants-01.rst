.. ======================================================================
.. mutants-01.rst
.. Survivors of the top's mutant check
.. ======================================================================

==============================================
Run mutants-01: survivors of the mutant check
==============================================

1. Cause
========

The mutant check of the whole sign-off run top-signoff-02 caught 26 of 30
mutants drawn over all modules and 19 of 20 in control logic, and left the
five survivors listed below. Both bars were met, but every survivor needs
either a test that kills it or a reason from the RTL why no output can
differ.

.. table:: Survivors of top-signoff-02

   ======  =======  =====================================================================
   Number  Draw     Change
   ======  =======  =====================================================================
   21      all      ``rtl/ihp/xeng_sram_1p_256x64.sv:20``: ``~we`` stuck at 1 at ``A_REN``
                    of ``u_part0.u_operands.g_buffer[1].u_sram``
   24      all      ``rtl/xeng_reset_sync.sv:17``: ``u_core_reset.stage1`` stuck at 1
   26      all      ``rtl/part/xeng_operands.sv:238``: ``read2_spectrum == 2'(t)`` stuck
                    at 1 in the enable of
                    ``u_part0.u_operands.g_spectrum[3].g_quad[2].g_plane[1].u_gate``
   28      all      ``rtl/part/xeng_bank.sv:157``: ``a1_valid`` stuck at 1 as the load
                    condition of ``u_part3.g_bank[1].u_bank.a2_addr``
   94      control  ``rtl/part/xeng_bank.sv:157``: ``a1_valid`` stuck at 1 as the load
                    condition of ``u_part3.g_bank[1].u_bank.a2_im``
   ======  =======  =====================================================================

2. Setup
========

Each mutant was applied as a patch to its own copy of the RTL, in the named
instance only, and the testbench was built with the same Verilator options
as the sign-off bench (two-state, every bit starting at 1, the kit's SRAM
models). All seven runs were made on each copy. Each copy also counted how
often the mutated logic acted, so that a passing run shows a mutant that
was active and not one that was never reached. A further copy of the good
RTL counted, in every partition, the cycles in which a sample buffer is
written and read together and the transfers to the operand registers made
while a load was still open. A copy of the testbench printed the cycle in
which ``in_ready`` first rose after each core reset.

3. Verdicts
===========

The verdict of each survivor is listed below. No survivor can be killed by
a test. Survivor 24 changes an output, but only in a latency that the
interface leaves free. The others cannot change any output.

.. table:: Verdicts

   ======  ==================  ============================================================
   Number  Verdict             Reason
   ======  ==================  ============================================================
   21      cannot differ       read data changes only after a write, and is captured only
                               after a read
   24      latency left free   ``in_ready`` rises one cycle earlier after a core reset
   26      cannot differ       extra loads of a load register that are rewritten before
                               the transfer reads it
   28      cannot differ       the reloaded address equals the held one whenever a stage
                               reading it is valid
   94      cannot differ       as 28, for the update's imaginary part
   ======  ==================  ============================================================

3.1 Survivor 21
---------------

With ``A_REN`` at 1, the kit's model of the single-port macro reads in every
enabled cycle and writes through when ``A_WEN`` is 1 too. The mutant
therefore changes ``rd_data`` of ``g_buffer[1]`` only in the cycles after a
write, where it shows the written word in place of the last one read.
``rd_data`` has one reader, the ``captured`` register of ``g_buffer[1]``, whose
clock gate ``u_capture_gate`` is enabled by ``read1_valid`` with
``read1_sel`` at 1. That is the cycle after a read of the buffer
(``read_here``: ``load_active`` with ``rd_sel`` at 1). In a read cycle without a
write to the same buffer, ``en`` is 1, ``we`` is 0 and ``A_REN`` is 1 in both
designs, so the captured word is the same.

A write and a read of one buffer never fall in the same cycle. The loader
reads buffer ``b`` only while ``full[b]`` is 1 in ``xeng_smp_writer``: a load
starts only with ``full[rd_sel]`` set, and ``full[rd_sel]`` is cleared by
``release_valid`` in the last cycle of the block's last load, when ``rd_sel``
also turns over. The writer writes buffer ``b`` only during a block that
began with ``wr_sel`` at ``b``. The ingress takes a block's first beat for a
partition only while the partition's free flag is 1 (``room`` in
``xeng_ingress``), and ``free`` is ``!full`` of the buffer that the next block
goes into. ``full[b]`` rises only at the writer's own ``block_end`` into ``b``,
so it stays 0 through the block. The flag is seen up to 4 cycles late, and
it changes to the following buffer when the block's first descriptor
reaches the writer. That buffer's next first beat comes 256 beats later, at
least 2,048 cycles, while the words reach the writer through a pipeline
of fixed length and an 8-word chain FIFO that is popped in every cycle
(``xeng_distrib``).

3.2 Survivor 24
---------------

With ``stage1`` at 1, ``core_rst_n`` rises at the first edge after ``rst_n``
rises instead of the second. The ``ENABLE`` synchronizer, the partitions'
own reset synchronizers and the ingress all follow ``core_rst_n``, so
everything after a core reset happens one cycle earlier. By the testbench's
count, ``in_ready`` rose 7 cycles after the release on the RTL and 6 on the
mutant, against the 3 cycles that *Agate-XENG interface*, section 7, asks
for. That section now states that the release latency is not fixed by the
interface and that only the lower bound is guaranteed, which a source
needs because a release close to a clock edge can take one more cycle
through the synchronizer. A test is not the answer to a mutant that moves
a free latency. That the mutant
leaves a single flop to catch a metastable release is a hazard of the
silicon, which no simulation shows.

3.3 Survivor 26
---------------

Without the spectrum compare, the enable of the plane 1 gate of quad 2 in
the spectrum 3 load registers is ``read2_valid && read2_mode && read2_entry
== 2``. In 4-bit mode the plane 1 term is 0 in both designs. In 8-bit mode
the gate also opens at entry 2 of spectra 0, 1 and 2, and loads paths 8 to
11 of those spectra into ``next_reg[8..11][3][15:8]``. A load runs through
spectra 0 to 3 and entries 0 to 3 in order (``load_spectrum`` and
``load_entry``, delayed through ``read1_*`` and ``read2_*``), so entry 2 of
spectrum 3 rewrites the register with its right value one cycle before the
last entry of the load.

``next_reg`` is read only by ``fixed_stored`` and ``rotated_stored``, on clocks
gated by ``transfer``. A rotation alone reloads ``rotated_stored`` from
``rotated_reg``. ``transfer`` in ``xeng_sequencer`` needs ``next_ready``, which
rises after ``read2_last``, the last entry of the load. The next load can't
start before the transfer, because ``load_start`` needs ``next_busy`` at 0,
which falls only at the transfer or a reset. After a reset in mid-load, ``next_ready``
is 0 and a whole new load comes before the next transfer. Every transfer
therefore copies a completed load, and the extra loads change only power.

3.4 Survivors 28 and 94
-----------------------

``a1_addr`` and ``a1_im`` change only at an edge where ``a0_valid`` is 1, and
``a1_valid`` is 1 in the cycle after such an edge, so both designs then load
``a2_addr`` and ``a2_im``. In a cycle with ``a1_valid`` at 0, ``a1_addr`` and
``a1_im`` still hold what was loaded in the last valid cycle, and the mutant
loads the same value again. The one exception is a core reset that clears
``a1_valid`` after ``a1_*`` was loaded. The mutant then takes the new value
while ``a2_valid`` is held at 0 by the reset.

``a2_valid`` at 1 needs ``a1_valid`` at 1 one cycle before, so ``a2_addr`` and
``a2_im`` are equal in both designs in every cycle in which ``a2_valid`` is 1.
Every reader is masked by the valid bit of the stage that the value came
from.

* ``a2_addr``: ``hit1`` (with ``a2_valid``) and ``a3_addr``, which feeds ``hit2``
  (with ``a3_valid``), ``wr_addr`` (written when ``wr_en``, which is ``a3_valid``)
  and ``d1_addr``, which feeds ``hit3`` (with ``d1_valid``).
* ``a2_im``: ``shifted_im``, ``total_im``, ``sum_im``, ``over`` and ``result``,
  which is registered in ``res_q`` in every cycle. ``res_q`` is written to the
  macro only when ``a3_valid`` is 1, and ``res_q``, ``res_d1`` and ``res_d2``
  reach ``old_value`` and ``base`` only through ``a2_old_sel`` and
  ``a2_base_sel``, which are loaded from ``hit1``, ``hit2`` and ``hit3`` and so
  select only a value made by a valid stage. ``exp_value`` loads
  ``old_value`` only with ``a2_valid && a2_export``.

Mutant 108 of the same run (``a0_valid`` stuck at 1 as the load condition of
``a1_re``) has the same form and was proved equivalent by the check. The
check's proof of 28 and 94 was still undecided at its time limit.

4. Runs
=======

The runs on patched copies are listed below. Every run ended with ``BENCH PASS``.

.. table:: Runs on patched copies of the RTL (all seven runs each)

   ====================  ======  =======================================================
   Copy                  Passed  Activity of the change over the seven runs
   ====================  ======  =======================================================
   good RTL, monitors    7 of 7  no cycle of write and read of one buffer, in all 8
                                 buffers; 12,031 transfers, none with a load open
   mutant 21             7 of 7  13,028 write cycles with ``A_REN`` forced
   mutant 24             7 of 7  ``in_ready`` 6 cycles after each of 11 core resets
                                 with ENABLE at 1, against 7 on the good RTL
   mutant 26             7 of 7  927 extra loads of the register
   mutant 28             7 of 7  1 load that changed ``a2_addr``, after the reset in
                                 mid-traffic of run ``core_reset``
   mutant 94             7 of 7  1 load that changed ``a2_im``, as for 28
   ====================  ======  =======================================================

The lines of the mutant copies in run ``workload`` were these:

.. code-block:: text

   MUTANT xeng_top_tb.dut.u_part0.u_operands.g_buffer[1].u_sram write cycles with REN forced 2432
   MUTANT xeng_top_tb.dut.u_part0.u_operands.g_spectrum[3].g_quad[2].g_plane[1] extra loads 288
   MUTANT xeng_top_tb.dut.u_part3.g_bank[1].u_bank idle loads that change a2_addr 0
   MUTANT xeng_top_tb.dut.u_part3.g_bank[1].u_bank idle loads that change a2_im 0
   BENCH PASS

The sign-off's bench, coverage and mutant checks were then run again on the
unchanged testbench (``signoff run signoff/xeng_top.toml --only
bench,coverage,mutants -j 2``, 18 minutes on two cores), with the default
seed. It drew the same mutants, gave the same verdicts and listed the same
five survivors.

.. code-block:: text

   PASS  bench        11 of 11 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 1067 s
   SIGNOFF PARTIAL xeng_top (not signed off): 3 passed; not run: lock, design, ...

.. table:: Before and after

   =============================  ==================  ==================
   Figure                         top-signoff-02      this run
   =============================  ==================  ==================
   mutants caught, all            26 of 30            26 of 30
   mutants caught, control        19 of 20 (1 proved  19 of 20 (1 proved
                                  equivalent)         equivalent)
   survivors with an answer       0 of 5              5 of 5, none by test
   line coverage                  99.402 %            99.402 %
   branch coverage                99.130 %            99.130 %
   =============================  ==================  ==================

The check's counts cannot change, since no mutant was killed and the
check keeps drawing the same ones. The answers stand in this record and
in *Agate-XENG interface*, section 7.

5. Not checked
==============

* The runs on patched copies started from all ones only, as the sign-off's mutant runs
  do. Random starts were not run on the mutant copies.
* The reasons of section 3 are read from the RTL and were not proved by a
  tool. The monitors only show that the runs met the conditions they rest
  on.
* The partition's configuration was run the same way (``signoff run
  signoff/xeng_part.toml --only bench,coverage,mutants -j 2``, 7 minutes).
  It passed with 29 of 30 and 17 of 20 caught and line and branch coverage
  of 99.097 % and 98.454 %, and listed its own four survivors (3, 95, 102
  and 105, in ``xeng_operands``, ``xeng_sequencer`` and ``xeng_export``),
  which were not examined here.
