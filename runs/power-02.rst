.. ======================================================================
.. power-02.rst
.. Clock gates, read-data capture and enables from the power breakdown
.. ======================================================================

=====================================================
Run power-02: fixes from the breakdown and their gain
=====================================================

1. What changed
===============

Each change below answers a row of run power-01. No gate was removed, and
no gate sits on an enable that stays in the logic: where a register had a
load enable, the gate's enable is that enable and the hold multiplexer is
gone; where a pipeline, history or link register loaded every cycle, its
gate loads it on the valid of the stage that feeds it. Every new gate's
test enable is ``scan_en``, and every gate's enable comes from registers
that a reset sets.

.. table:: RTL changes of the power job, with the power-01 row each answers

   ========================  ====================================================  ============================================
   Module                    Change                                                Reason in power-01
   ========================  ====================================================  ============================================
   xeng_bank                 stages A0 to A2 load through gates on the valid of    row 1: 812 bits clocked every cycle, 3.95
                             the stage before; the result and bypass history       mW, with the bank busy in 45 % of cycles
                             (res_q, res_d1, res_d2 and their addresses) on their
                             stage's valid; exp_value on an export
   xeng_bank,                each read-data register loads only on the cycle       plan section 15 and finding E1; rd_q and the
   xeng_operands,            after a read (rd_take)                                tracker's 128 bits loaded every cycle
   xeng_tracker
   memory wrappers of both   port rd_take and an assertion that a take follows a   finding E1; power-01 section 4
   kits                      read; the IHP single-port macro's A_REN only on a
                             read
   xeng_skid                 output and skid registers through gates; the output   rows 1 and 3: 226 bits in each partition's
                             register loads only with a word to show               export stage, 228 in the merger, 0.98 and
                                                                                   0.91 mW
   xeng_export               run information, one gate an entry                    row 1: 64 bits, 0.27 mW
   xeng_sequencer,           channel descriptors (current, issued, next_info)      row 1: 99 bits, 0.40 mW
   xeng_operands             through gates
   xeng_smp_writer           held sample word through a gate                       row 1: 32 bits, 0.12 mW
   xeng_requant              mode and gain table, one gate a channel; sequence     row 3: 481 bits, 2.12 mW
                             numbers, one gate a slot; boundary registers on a
                             start or a block end; beat fields on the words' gate
   xeng_merger               port register and header through gates                row 3
   xeng_auto_queue           link register and header entries through gates        row 3
   xeng_auto_link            link data on its valid                                row 3
   xeng_distrib              chain registers through gates                         row 3
   xeng_ingress              stream registers through a gate open while idle or    row 3
                             waiting
   ========================  ====================================================  ============================================

The flow changed in one place: the partition's floorplan script takes the
whole core outline of release 1.3 (2158.56 x 1270.08 um, and 2158.56 x
1319.22 um with eight cells), since it would otherwise have shrunk the
die with the cell area. The top's width is set by its west column and did
not change. The clock tree and repair settings were left as they were:
power-01 shows the tree's power set by the number of sinks that no gate
holds, and that number is what the RTL changes lower.

2. Equivalence with release 1.3
===============================

``make module-equivalence`` synthesizes each changed module alone from
this RTL and proves it equal to its RTL at commit ``66ace2b`` (release
1.3), with each clock gate read as a load enable. The memory wrappers are
this RTL's on both sides. Mode replace compares register by register;
mode reset compares the outputs from a reset on. A new ``scan_en`` input is
held at 0 in the netlist; where both sides have one, both hold it.

.. table:: Module equivalence runs, make module-equivalence and module-equivalence-differ

   =========================  =======  ============  ==============================================================
   Module                     Mode     Verdict       Reading
   =========================  =======  ============  ==============================================================
   xeng_sequencer             replace  equivalent
   xeng_smp_writer            replace  equivalent
   xeng_operands              replace  equivalent
   xeng_requant               replace  equivalent    the first run differed at ``beat_mode``: a table entry loaded
                                                     on a decision in the cycle of a start, which release 1.3 does
                                                     not do; the gate's enable now excludes the start
   xeng_ingress               replace  equivalent
   xeng_auto_queue            replace  equivalent
   xeng_distrib               replace  equivalent
   xeng_merger                reset    equivalent    its skids hold their output only while it is not read
   xeng_skid_words            reset    equivalent    the skid buffer, output shown only while valid
   xeng_auto_link_words       reset    equivalent    the autocorrelation link, output shown only while valid
   xeng_skid                  reset    differs       ``out_data`` while ``out_valid`` is low, by design
   xeng_auto_link             reset    differs       ``dst_data`` while ``dst_valid`` is low, by design
   xeng_export                reset    differs       ``exp_out_data`` while ``exp_out_valid`` is low, by design
   xeng_export_words          reset    undecided     its unreset FIFO entries leave no relation between registers
   xeng_bank                  reset    differs       the write port's address and data while the write is off
   xeng_tracker               reset    differs       a macro's write data while the write is off
   =========================  =======  ============  ==============================================================

The program compares macro pins and data outputs in every cycle, so it
can't take the last six. They rest on the locked bench, whose runs give
input gaps (``k17``, ``restart``), stops and restarts (``control``,
``restart``) and each reset (``core_reset``, ``axi_reset``, ``resets``),
at both cell counts, and on the sign-off's equivalence of the final
netlists with this RTL. No new case was added: the locked bench runs only
the cases that its tasks name, so a new case would need a bench change.
The runs that differ also show the program failing on a changed design.

3. Function
===========

The locked bench passed on the RTL at ``CELLS = 6`` and ``CELLS = 8``
(sign-off ``design`` and ``bench`` groups: 8.0 cycles a beat, 3 and 5
burst channels), and within the partition's whole sign-off run below.
``make bank-bench`` passes; ``make read-flag-negative`` applies a patch
that makes the bank take read data after a first touch without a read,
and the bank's bench then fails with the flag's message. Survivor 102's
patch for ``make seq-wrap-mutant`` was rewritten for the gated run
information entries with the same fault.

4. Power, before and after
==========================

Before is run power-01 (release-08's released run, commit ``66ace2b``);
after is the whole sign-off of this RTL's layouts in run power-03, whose
figures are recorded in ``runs/signoff.csv`` (the partition's layout is
byte-equal to the one read first here; the top's is that of commit
``5796d5a``). Both are the
sign-off's figure on the same locked workload run at the typical corner.
Each fix's saving is the power of the instances it touches, before and
after, from ``scripts/power_breakdown.py --compare`` with one pattern a
fix. The hold multiplexers that the gates replaced were combinational
cells without a unit name, so their saving is in the combinational row.

.. table:: xeng_part, power of each fix's instances, power-01 against power-02

   ===============================================  ================  =========  ===============  ========  =========
   fix                                              instances before  mW before  instances after  mW after  change mW
   ===============================================  ================  =========  ===============  ========  =========
   bank stage and history registers on their valid  850               3.600      869              2.216     -1.384   
   bank read data taken after a read                72                0.337      77               0.235     -0.102   
   export skid data registers                       263               1.004      269              0.047     -0.957   
   export run information entries                   79                0.280      80               0.021     -0.259   
   channel descriptors                              114               0.399      114              0.014     -0.385   
   held sample word                                 38                0.119      39               0.033     -0.086   
   sample buffer read enable (macros)               2                 0.979      2                0.248     -0.731   
   clock tree                                       1621              5.425      2142             3.727     -1.698   
   cells (RTL unchanged)                            970               4.063      969              4.073     0.010    
   ===============================================  ================  =========  ===============  ========  =========

.. table:: xeng_part, power by group (mW), power-01 against power-02

   =================  ======  ======  ======
   group              before  after   change
   =================  ======  ======  ======
   clock tree         5.425   3.727   -1.698
   clock gates        0.263   0.340   0.077 
   registers          11.663  8.442   -3.221
   combinational      3.835   3.653   -0.182
   macros             5.497   4.766   -0.731
   sign-off power_mw  26.682  20.927  -5.755
   =================  ======  ======  ======

.. table:: xeng_top's own instances, power of each fix's instances, power-01 against power-03

   =======================================  ================  =========  ===============  ========  =========
   fix                                      instances before  mW before  instances after  mW after  change mW
   =======================================  ================  =========  ===============  ========  =========
   requantizer mode and gain table entries  256               1.150      320              0.158     -0.992   
   requantizer sequence numbers             128               0.561      144              0.027     -0.534   
   requantizer boundary registers           44                0.177      45               0.003     -0.174   
   requantizer held beat fields             28                0.099      28               0.023     -0.076   
   merger skids, header and port register   361               1.311      365              0.143     -1.168   
   autocorrelation queue link and headers   84                0.288      107              0.014     -0.274   
   autocorrelation link data                110               0.279      96               0.028     -0.251   
   distributor chain registers              88                0.339      83               0.196     -0.143   
   ingress stream registers                 54                0.243      55               0.005     -0.238   
   tracker read data taken after a read     143               0.883      156              0.841     -0.042   
   tracker macros                           4                 30.575     4                30.598    0.023    
   clock tree                               1137              4.348      1557             3.090     -1.258   
   =======================================  ================  =========  ===============  ========  =========

.. table:: xeng_top, power by group (mW), power-01 against power-03; the sign-off figure counts the four partitions

   =================  =======  =======  =======
   group              before   after    change 
   =================  =======  =======  =======
   clock tree         4.348    3.090    -1.258 
   clock gates        0.073    0.231    0.158  
   registers          10.143   6.157    -3.986 
   combinational      3.060    3.347    0.287  
   macros             30.575   30.598   0.023  
   sign-off power_mw  154.929  127.132  -27.797
   =================  =======  =======  =======

The sample buffers' saving (0.73 mW a partition) comes mostly from how the
sign-off weights an access: with ``REN`` high only on a read, the read's
energy is weighted by the product of the ``MEN`` and ``REN`` shares
(0.072 x 0.036), where the function makes a read in 3.6 % of cycles. The
access count did not change. Without it the partition's figure would be
about 21.7 mW, still below its target of 24.0 mW.

The tracker's capture registers load on 95 to 96 % of cycles in the
workload, so their gates save nothing there; they serve finding E1.

The wrappers' flag first read ``rd_take |-> $past(rd_en)``. The top's
gate-level runs of the sign-off (check gatesim) simulate the partitions
as RTL from a random start, and there the flag failed at the first clock
edge of every run, where ``$past`` has no cycle before it and ``rd_take``
still held its random start value. The flag now reads ``!rd_en |=>
!rd_take``, which judges every edge after the first in the same way; the
synthesized netlists did not change (byte-equal), the top's gate-level
runs passed (22 of 22 items), and ``make read-flag-negative`` still fails
on its bad input.

5. Mutants
==========

The sign-off's mutant check draws its mutants from the RTL, so the sample
changed with it. Its figures stay above their bars (85 % of all, 70 % of
control mutants).

.. table:: Survivors of the mutant checks, and the check that would catch each

   ======  =======  ============================================================  =============================================================
   Level   Mutant   Change                                                        Check that would catch it
   ======  =======  ============================================================  =============================================================
   part    3        a sample buffer's read enable stuck at 1                      as in release 1.3: reads with no use change no word
   part    100      the skid's output gate enables on every free cycle            new gating logic; only a check that the export port's data
                    (``skid_valid || take`` stuck at 1), as release 1.3 loaded    holds while its valid is low would see it, which the locked
                                                                                  bench has not (a bench change)
   part    108      a bank's ``d1_valid`` stuck at 0 (no third bypass)            ``make bank-bench`` fails on it (242 errors), tried on a patched
                                                                                  copy; the top's workload never updates an address three
                                                                                  cycles after itself
   top     21, 24,  as in release 1.3 (a buffer's read data, the core reset's     unchanged
           26       first stage, an operand gate's select)
   top     94       the ingress stream registers' gate open in ``IDLE`` only      new enable logic; a case that writes a stream register
                    (``state == WAIT`` becomes ``state == IDLE``)                 after ``ENABLE`` and before the first beat would catch it,
                                                                                  which the locked bench has no task for (a bench change)
   ======  =======  ============================================================  =============================================================

6. Result against the targets
=============================

The partition's workload power fell from 26.68 to 20.93 mW (-21.6 %,
target 24.0 mW) and the top's from 154.93 to 127.13 mW (-17.9 %, target
139.4 mW); the derivative's from 28.89 to 23.52 mW and from 165.06 to
138.20 mW. Of the top's fall, 23.0 mW are its four partitions and 4.8 mW
its own instances. The slack, area, utilization and overflow of each level
are in run power-03.
