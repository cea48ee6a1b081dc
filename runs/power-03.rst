.. ======================================================================
.. power-03.rst
.. Whole sign-off of the power-recovery layouts, figures recorded
.. ======================================================================

=========================================================
Run power-03: whole sign-off of the four levels, recorded
=========================================================

1. Method
=========

A clean clone of the project (commit ``d3be953`` for the partitions,
``5796d5a`` for the tops, which changes only two top modules), beside the
locked files, with a build folder of its own, rebuilt the four levels with
the layout program on four threads, as the release runs do, and ran the
sign-off command whole on each level with ``--record``, which writes the
main figures to ``runs/signoff.csv``. The partitions' layouts are
byte-equal to those read in run power-02, which were built on eight
threads. The partitions ran first, since each top counts its partitions
with their own runs.

Two earlier top runs are superseded. On commit ``39f1049`` the top's
gate-level runs failed at the first clock edge on the memory wrappers'
read-data flag (run power-02, section 3). On commit ``d3be953`` every check
of both tops passed but ``rtl``: two arrays whose elements load on gated
clocks of their own were read as memories with several write clocks, and
they are now packed arrays. Synthesis names the packed registers
differently, so both tops were laid out again.

2. Result
=========

Both partitions gave SIGNOFF PASS (29 checks passed; not applicable:
frozen, rebuilt, levels, faults, record). Each top passed 29 checks and
failed ``levels``: its partition's run says PASS but was made on commit
``d3be953``, before the two top modules changed, and that check asks for
the partition's run on the same RTL. The figures of all four levels were
written to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS xeng_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xeng_part8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  levels  fail xeng_part: build/signoff/xeng_part/report.json says PASS, but changed since:
                 rtl/top/xeng_auto_queue.sv, rtl/top/xeng_distrib.sv
   SIGNOFF FAIL xeng_top (not signed off): 29 passed; failed: levels
   SIGNOFF FAIL xeng_top8 (not signed off): 29 passed; failed: levels

The timing of each level by mode and corner, from the sign-off's reports,
is listed below in ns (setup / hold).

.. table:: Slack by mode and corner, run power-03

   ==========  =====  ===============  ===============  ===============
   Level       Mode   slow (1.08 V,    typical (1.20    fast (1.32 V,
                      125 C)           V, 25 C)         -40 C)
   ==========  =====  ===============  ===============  ===============
   xeng_part   func   +1.157 / +0.189  +2.187 / +0.121  +2.763 / +0.080
   xeng_part   shift  +3.746 / +0.189  +6.027 / +0.121  +7.341 / +0.080
   xeng_top    func   +0.270 / +0.222  +2.544 / +0.140  +3.270 / +0.088
   xeng_top    shift  +3.381 / +0.222  +5.700 / +0.140  +6.951 / +0.088
   xeng_part8  func   +1.189 / +0.235  +2.322 / +0.119  +2.868 / +0.062
   xeng_part8  shift  +4.385 / +0.235  +6.383 / +0.119  +7.550 / +0.062
   xeng_top8   func   +0.413 / +0.193  +2.919 / +0.127  +3.502 / +0.070
   xeng_top8   shift  +2.143 / +0.193  +4.993 / +0.127  +6.627 / +0.070
   ==========  =====  ===============  ===============  ===============

The other figures are listed below, beside release 1.3's (release-08).

.. table:: Figures of power-03 beside release-08 (release 1.3; this run)

   ============================================  ==================  ==================  ==================  ==================
   Figure                                        xeng_part           xeng_top            xeng_part8          xeng_top8
   ============================================  ==================  ==================  ==================  ==================
   power at the workload (mW)                    26.68; 20.93        154.93; 127.13      28.89; 23.52        165.06; 138.20
   cell area (um2)                               762,999; 747,204    453,204; 447,250    794,773; 787,433    449,106; 445,856
   utilization, floorplan check on the final     53.9; 53.3 %        53.5; 53.2 %        53.0; 52.8 %        51.8; 51.7 %
   DEF
   global routing overflow                       4; 0                36; 38              0; 0                79; 28
   setup, func, slow corner (ns)                 +1.100; +1.157      +0.820; +0.270      +1.080; +1.189      +0.369; +0.413
   hold, fast corner (ns)                        +0.047; +0.080      +0.077; +0.088      +0.067; +0.062      +0.049; +0.070
   die area (um2), unchanged                     2,816,562           13,677,492          2,923,624           14,185,513
   ============================================  ==================  ==================  ==================  ==================

Each fall of hold against release 1.3 has its cause in the path that sets
it:

- ``xeng_part8``: +0.067 to +0.062 ns, now at a sample buffer's data pin
  (``smp_out_data[17]`` to ``A_DIN[49]``) instead of a bank's. The
  register clocked every cycle at the port and the macro's clock pin lie
  on branches that the tree rebuilt around the new gated registers; the
  path has no gate on it.

No other level's hold fell; the top's setup fell from +0.820 to +0.270 ns
at the slow corner, on a path from the merger's ``auto_index`` to the
ingress's ``quiet_count`` through the idle flags of the stop logic, which
placement laid out differently on the new netlist.

The routed utilization of the partition fell by 0.6 points, more than the
half point of finding E3, because the gates took over more multiplexer
area than they and their enable logic cost; it fell, and no limit binds
it.

3. Other checks run on these layouts
====================================

In the working tree, on the partition's byte-equal layout and on the
top's layout before the packed arrays: ``make part-final-equivalence``,
``part-scan-sim``, ``top-scan-sim``, ``part-floorplan-check``,
``top-floorplan-check``, ``current-density LEVEL=xeng_part`` (worst 0.206
of the limit), ``hold-buffers`` at both levels with its negative case,
``spare-cells`` at both levels, ``four-state`` and ``seq-wrap-mutant``
(the mutant caught) passed. ``make stream-compare`` passed on the RTL of
commit ``d3be953``: 119,680 words identical over 22 runs of each kit, in
1,571 s at six jobs beside two sign-off runs. The rest of the release
steps (flat timing, the strict antenna deck, the top's current density,
the hand-off views and ``seq-wrap-bench``) were not run in this run; the
release runs make them.
