.. ======================================================================
.. top-signoff-02.rst
.. Whole sign-off of the final routed top
.. ======================================================================

=======================================
Run top-signoff-02: top signed off
=======================================

1. Cause and fix
================

Run top-signoff-01 failed DRC on 25 TopMetal2 spacing faults and on
off-grid Metal1 pins inside the partition, and LVS and levels on the
partition, which had no passing run at the time. Run top-05 keeps signals
below TopMetal2, and the partition passed its whole run (part-signoff-02),
so it is now taken as a checked block. A first whole run on the top-05
layout passed every check but failed on the three pending rows that no
longer covered anything, and on the run table, which still held the
top-04 figures. The rows were removed and the run was repeated with
``--record`` (16 minutes on ten cores).

2. Result
=========

The verdict and the lines of the checks that matter most at this level are
quoted below.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 69 s
           note: timed by the project's Liberty views as given, not flat: xeng_part
   PASS  ir           2 of 2 items passed, 771 s
           note: static, with ideal supplies: VDD over its 35 pin shapes on TopMetal2
   PASS  lvs          11 of 11 items passed, 879 s
   PASS  drc          3 of 3 items passed, 891 s
           note: the kit's extra rules were not run: decks.extra_rules is false
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS xeng_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. table:: Before and after

   ==============================  =================  =================
   Figure                          top-signoff-01     top-signoff-02
   ==============================  =================  =================
   layout                          top-04             top-05
   setup slack, slow (ns)          +0.743             +0.053
   hold slack, fast (ns)           +0.065             +0.048
   clock skew (ns)                 -                  0.353
   static IR drop                  -                  0.107 %
   power, workload (mW)            47.4               151.33
   cells, all levels               -                  113,207
   coverage, lines and branches    -                  99.4 %, 99.1 %
   checks passed                   27                 30
   ==============================  =================  =================

The power of the first run counted the partitions as zero; this run counts
each with the 25.86 mW of its own run.

3. Not checked
==============

The grid is fed over every TopMetal2 strap, since the chip's bump places
are not known, so the IR figure is a lower bound. The kit's extra DRC rules
ran on the partition's GDS but not on the merged top. Timing here uses the
partition views; flat timing of the top-05 layout before its last
capacitance margin is in run flat-01. The top's scan chains were traced
through the netlist, not simulated.
