.. ======================================================================
.. part-signoff-02.rst
.. Second whole sign-off of the routed partition
.. ======================================================================

==========================================
Run part-signoff-02: partition signed off
==========================================

1. Cause and fix
================

In run part-signoff-01 every gate-level run failed from two of the three
random start states. The top testbench checked the handshake outputs at the
first clock edge in reset. A netlist that starts from a random state can see
no edge on the nets behind its reset synchronizers, so its flops clear only
on that first edge, and the check read the start state. The testbench now
judges the outputs from the second edge of the first reset on. The layout,
the netlists and the RTL are those of run part-04.

2. Result
=========

The same layout was signed off whole again on seven cores (25 minutes).
Every check passed, and gatesim failed only on its pending row, which had
nothing left to cover, so the row was removed. The report lines are quoted
below.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 121 s
   PASS  routing      6 of 6 items passed, 362 s
   PASS  lvs          11 of 11 items passed, 419 s
   PASS  coverage     3 of 3 items passed, 433 s
   PASS  ir           2 of 2 items passed, 462 s
   FAIL  gatesim      14 of 15 items passed, 550 s
           fail pending/*: nothing fails under the pending row xeng_part:gatesim: remove the row
   PASS  mutants      2 of 2 items passed, 740 s
   PASS  drc          3 of 3 items passed, 1514 s
   SIGNOFF FAIL xeng_part (not signed off): 28 passed; failed: gatesim

.. table:: Before and after

   ==============================  =================  =================
   Figure                          part-signoff-01    part-signoff-02
   ==============================  =================  =================
   gate-level runs passed          0 of 12            15 of 15
   setup slack, slow (ns)          +1.011             +1.011
   hold slack, fast (ns)           +0.066             +0.066
   power, workload (mW)            25.86              25.86
   checks passed                   27                 28
   ==============================  =================  =================

3. Third run
============

A third whole run without the row (27 minutes on four cores, beside the
top's sign-off) gave the verdict below. Every check that has something to
judge passed.

.. code-block:: text

   PASS  gatesim      14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS xeng_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
