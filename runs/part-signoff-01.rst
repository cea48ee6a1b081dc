.. ======================================================================
.. part-signoff-01.rst
.. First whole sign-off of the routed partition
.. ======================================================================

=============================================
Run part-signoff-01: partition sign-off
=============================================

1. Layout
=========

The layout of run part-04 was signed off whole with
``signoff/xeng_part.toml``. The die is 2178.72 x 1292.76 um, with 33,330
placed cells around the two sample buffers (north) and the two
accumulate banks (south), and it is routed on Metal2 to TopMetal1. The
picture below shows the routed partition, with the supply straps left
out.

.. image:: part-signoff-01.png
   :width: 100%

The run took 27 minutes on seven cores, most of it in the extra DRC rules
(1,625 s). The verdict was FAIL, with two checks failed: ``gatesim`` and
``record``. ``record`` fails on every first run, because
``runs/signoff.csv`` has no row for the partition yet. The run was
repeated with ``--record``, which wrote 16 figures to that file. With
the ``gatesim`` miss listed in ``signoff/pending``, the verdict of the
second run was SIGNOFF OPEN, with the same figures.

2. Figures
==========

The main figures of the run are listed below.

.. table:: Sign-off figures

   ==================================  =================================
   Figure                              Value
   ==================================  =================================
   setup slack, func, slow corner      +1.011 ns
   hold slack, shift, fast corner      +0.066 ns
   hold slack, func, fast corner       +0.066 ns
   setup slack, shift, slow corner     +5.255 ns
   clock latency, slow corner          1.819 ns
   clock skew                          0.186 ns
   port skew                           0.071 ns
   clock slew at typical               61 ps
   placed cells                        33,330
   cell area                           753,636 um2
   utilization                         53.6 %
   wire length                         2.256 m, 277,689 vias
   router violations                   0
   DRC violations (main, extra rules)  0
   power (workload)                    25.86 mW
   static IR drop                      0.041 % (0.49 mV)
   coverage, lines and branches        99.1 %, 98.5 %
   mutants caught                      96.7 %, control 85.0 %
   cycles per beat (workload)          8.0
   ==================================  =================================

3. Checks
=========

Of 34 checks, 27 passed and 2 failed. The other 5 had nothing to judge
(``rebuilt``, ``frozen``, ``levels``, ``goals`` and ``faults``), because
the partition's configuration names nothing for them. The lines of the report for the failed checks
are quoted below, one item of each kind.

.. code-block:: text

   FAIL  gatesim      0 of 12 items passed, 523 s
           fail synth/test=workload: fails from seed1, seed2: BENCH FAIL (1 errors), after: ERROR at 5000 (cycle 0): AXI ready or valid output not 0 while s_axi_aresetn is asserted
           fail final/test=workload: fails from seed1, seed2: BENCH FAIL (1 errors), after: ERROR at 5000 (cycle 0): AXI ready or valid output not 0 while s_axi_aresetn is asserted
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xeng_part: run once with --record, and commit it
   SIGNOFF FAIL xeng_part (not signed off): 27 passed; failed: gatesim, record; not applicable: frozen, rebuilt, levels, goals, faults

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN xeng_part (not signed off): 27 passed; open: gatesim; not applicable: frozen, rebuilt, levels, goals, faults, record

The gate-level runs fail on the synthesized and on the routed netlist
alike, and only from random start states (seeds 1 and 2). Seed 3 and the
all-ones start pass every test. The failing check is the top
testbench's own, at the first clock edge, on outputs of the top level
(the AXI handshake, or ``in_ready`` and ``out_valid`` from seed 2). The
testbench holds both resets low from time 0, so the asynchronous resets
of the top's registers see no falling edge, and at the first edge the
check reads the random start state before the reset takes effect. The
partition is not involved. The testbench must either give the resets a
falling edge after time 0 or start its reset checks after the first
edge. The miss stands in ``signoff/pending`` until then.

4. Notes of the passing checks
==============================

The following notes of passing checks say what they left out.

* ``rtl`` proved 25,092 of 25,284 compare points. The other 192, the
  product registers of the multiply cells, rest on 20,000 random cycles.
* ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave out the
  four ``scan_out`` ports. The chains are checked by the project's scan
  shift simulation (``make part-scan-sim``), which passed.
* ``drc`` and ``lvs`` treat the kit's SRAMs as black boxes. Density was
  not checked.
* ``ir`` feeds each supply over its 22 TopMetal1 pins as ideal sources.
  The partition's share of the drop limit is 1.5 %.
* ``mutants`` left three survivors in the sequencer and the export
  stage, above the required rates.

5. Not checked
==============

Flat timing with the top, and the top's own use of the abstracts, were
not run. The abstracts (``xeng_part.lef`` and one Liberty view for each
of the three corners of ``signoff/xeng_top.toml``) are built by
``make part-abstract`` and were not judged by this run.
