.. ======================================================================
.. spares-01.rst
.. Spare gate groups at both levels
.. ======================================================================

=============================================
Run spares-01: spare cells at both levels
=============================================

1. Purpose
==========

Both levels now carry spare gates for metal-only fixes, 1 % of the
standard cells of release 1.0.1 (31,296 in the partition and 22,026 at
the top, fill and tie cells aside). The hook after the first global
placement adds them once the scan chains are stitched
(``flow/common/spare_cells.tcl``), in groups of two ``sg13g2_sdfrbp_1``,
two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, ``sg13g2_inv_1``,
``sg13g2_inv_4``, ``sg13g2_buf_4`` and ``sg13g2_mux2_1``, with their
inputs on three ``sg13g2_tielo`` cells and their outputs open. The
partition has 32 groups and the top 22, spread over the regions that
``SPARE_REGIONS`` lists in each level's ``config.mk``. The spare
flip-flops hang on the clock trees and stay out of the scan chains.
*Agate-XENG integration notes*, section 10, describes the result.

Both levels were first rebuilt without the change in this worktree, and
their final DEF files are identical to those of release 1.0.1 (run
release-04), so the figures without spares below are those of that
release.

2. Faults found and fixed
=========================

The first build named each tie net after its tie cell. The written
netlist then held a wire and a cell of one name, which the sign-off's
netlist reader refuses, and six checks of the partition stopped:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 12 s
           error run: yosys exited with 1: .../layout/final.v:120662: ERROR: Cannot add cell
           `\spare_banks_0_tie_0' because a signal with the same name was already created at
           .../layout/final.v:27193.7-27193.26!

The tie nets are now named ``spare_REGION_GROUP_tie_N_net``, and the
spare cell report fails on a cell and a net of one name. On the first
build it failed with 96 such faults.

The project's scan shift simulations counted every scan flop in the
netlist against the chains, and failed on the spare flip-flops, which
no chain holds:

.. code-block:: text

   chains: 1999 1999 1999 2000, 7997 flops in chains, 8061 scan flops in the netlist
   scan shift FAILED: the chains do not hold every scan flop

Both simulations now count only scan flops whose outputs drive a net
(``scripts/scan_shift_sim.py``, ``scripts/top_scan_shift_sim.py``). A
copy of the partition netlist with one spare flip-flop's ``Q`` joined to
a net still fails (``7998 scan flops in the netlist``).

3. Results
==========

``make spare-cells`` found every spare of both levels in the final DEF,
netlist and GDS, tied, open and within 50 um of its region's registers:

.. code-block:: text

   region       groups  flip-flop  NAND  NOR  inverter  buffer  mux  total  stated  reach (um)
   tracker      7       14         14    14   14        7       7    70     70      288
   requantizer  7       14         14    14   14        7       7    70     70      292
   ...
   spare cells xeng_top: PASS

With the spares of the partition's export region taken out of its final
database, ``make spare-cells-negative`` failed as it must
(``region export: no spare cells``), and so did the top with its
merger's spares taken out.

The flow's own figures are listed below. Slacks are in ns from the
flow's extraction, setup at the slow corner and hold at the fast one,
with ``scan_en`` free. The top was also built from the same netlist with
``SPARE_REGIONS`` empty, because the partition's new timing views
changed the top's synthesis (16,063 cells against 16,113).

.. table:: Flow results with and without spares

   ==============================  ===========  ===========  =============  ===========
   Figure                          partition,   partition,   top, same      top,
                                   release      spares-01    netlist, none  spares-01
   ==============================  ===========  ===========  =============  ===========
   setup slack                     +1.001       +1.083       +0.405         +0.270
   hold slack                      +0.081       +0.078       +0.061         +0.044
   global routing overflow         0            0            418            532
   global routing wire (um)        2,970,004    2,979,782    2,490,677      2,498,170
   detailed routing violations     0            0            0              0
   ==============================  ===========  ===========  =============  ===========

The top of release 1.0.1 had +0.389, +0.085 and an overflow of 1,282.
The sign-off figures are listed below.

.. table:: Sign-off with and without spares

   ==============================  ============  ============  ============  ============
   Figure                          partition,    partition,    top,          top,
                                   release-04    spares-01     release-04    spares-01
   ==============================  ============  ============  ============  ============
   verdict                         PASS          PASS, 30      PASS          10 of 10
                                                 checks                      items run
   setup slack (ns)                +1.011        +1.087        +0.880        +0.230
   hold slack (ns)                 +0.066        +0.054        +0.072        +0.033
   placed cells                    33,330        33,688        23,759        23,695
   cell area (um2)                 753,636       760,014       444,829       444,299
   clock latency, slow (ns)        1.819         1.548         3.035         2.853
   clock skew (ns)                 0.186         0.217         0.231         0.251
   ==============================  ============  ============  ============  ============

The partition's whole sign-off passed (``SIGNOFF PASS xeng_part: 30
passed``), its record check within 2 % of the run table included. The
top ran the checks that a spare cell can break: ``structure``,
``equiv``, ``rtl``, ``lvs``, ``routing``, ``antenna``, ``electrical``,
``placement``, ``clocks`` and ``slack``, and all passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 142 s
   PASS  electrical   19 of 19 items passed, 176 s
   PASS  slack        45 of 45 items passed, 193 s
   PASS  clocks       16 of 16 items passed, 431 s
   PASS  rtl          7 of 7 items passed, 615 s
   PASS  lvs          11 of 11 items passed, 668 s
   SIGNOFF PARTIAL xeng_top (not signed off): 10 passed

The top's worst setup path is the tracker's, as before
(``u_ingress.track_shift[3]`` to ``u_tracker.s3_power_high[31]``,
+0.230 ns). Built from the same netlist without spares, the flow gave
that path +1.19 ns. Its cells lie between x 37 and 244 um and y 291
and 378 um, and tracker group 3 was placed at x 118 um, y 382 um, among
them. Nearly all its gates are of drive strength 1, since repair stops
once a path has positive slack. The worst hold path runs from
``u_tracker.s3_power_high[20]`` into the tracker SRAM's ``B_DIN[20]``
at +0.033 ns. The worst capacitance at the slow corner, by its share of
the limit, is now 37.07 fF of 64 fF on an SRAM output; the net of
297.4 fF in run top-07 no longer leads. Both levels' scan shift
simulations, hold buffer checks, floorplan checks, the partition's
early check, its continuous-integration flow with equivalence, and its
current density on this run's IR report passed.

4. Times
========

Each level's layout took about a minute and a half on four cores: the
partition 1 min 28 s to 1 min 38 s with its abstracts, the top 1 min 26 s
to 1 min 49 s. The partition's whole sign-off took 31 min 12 s, and the
top's ten checks 11 min 11 s. The stopped first sign-off ran 7 min.

5. Not checked
==============

The top's whole sign-off, flat timing, the hand-off views, the strict
antenna deck on the merged top and the top's current density were not
run. The top's slack fell by 0.65 ns at setup and 0.039 ns at hold
against release 1.0.1, and the hold margins of both levels are thinner.
No metal-only change was made with the spares.
