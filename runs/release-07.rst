.. ======================================================================
.. release-07.rst
.. Release run of release 1.2
.. ======================================================================

==================================================
Run release-07: release 1.2, one clean release run
==================================================

1. Purpose
==========

Release 1.2 gives every extraction of the flow and the hand-off the
technology LEF's via resistance, hands off one SPEF a corner that equals
the sign-off's (run parasitics-01), and has every hand-off session and the
partition's timing views read the SPEF of their corner. The estimates take
wire and via resistance from the technology LEF (run estimates-01), the
top is built on the partition's new views and repaired once more after
detailed routing, and the spare cells' reach is measured as wire. The RTL
is that of release 1.1. ``make signoff`` gained one step, the proof of the
routed partition netlist.

2. Method
=========

The sign-off compares its main figures with ``runs/signoff.csv`` within
2 %, so the figures were written there by the sign-off command with
``--record`` from the whole sign-off runs of signoff-03, on the layouts of
this commit, with the top built on the new partition views. This run is
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``4d3db3b`` in a folder beside the locked files, with an empty build folder
and an empty ``HOME``.

3. Result
=========

Both levels gave SIGNOFF PASS under the release bars, and all 30 steps
passed, in 80 minutes of wall time (00:36:15 to 01:57:10 UTC). The step
lines are quoted below, with the verdicts of the project's own checks. The
equivalence step's result is stated in the project's words, and the
program's own log lines are kept under tools/ only.

.. code-block:: text

   commit 4d3db3b
   started 2026-12-24 00:36:15 UTC
   PASS  part-layout (124 s)
   PASS  part-signoff (595 s)
   SIGNOFF PASS xeng_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  top-layout (165 s)
   PASS  top-signoff (1026 s)
   SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  flat-timing (38 s)
   PASS  part-equivalence (26 s)
   PASS  part-scan (2 s)
   PASS  top-scan (9 s)
   PASS  part-floorplan (2 s)
   PASS  top-floorplan (2 s)
   PASS  constraint-pairs (0 s)
   PASS  part-current (5 s)
   PASS  top-current (4 s)
   PASS  part-hold (1 s)
   PASS  top-hold (0 s)
   PASS  top-hold-negative (1 s)
   PASS  antenna-negative (7 s)
   PASS  part-spares (10 s)
   PASS  top-spares (6 s)
   PASS  spares-negative (80 s)
   PASS  top-antenna (1103 s)
   PASS  stream-compare (610 s)
   PASS  four-state (17 s)
   PASS  seq-wrap (358 s)
   PASS  seq-wrap-mutant (347 s)
   PASS  handoff (43 s)
   PASS  handoff-check (83 s)
   PASS  handoff-negative (139 s)
   PASS  clock-window (26 s)
   PASS  window-negative (26 s)
   ended 2026-12-24 01:57:10 UTC, 80 minutes
   signoff steps: 30 passed, 0 failed

The routed DEF files of both levels and the partition's timing views are
identical to those of run signoff-03. The layout picture is
``doc/images/xeng_top_routed.png``.

.. code-block:: text

   extraction via resistance (ohm a cut, technology LEF): Cont 22, Via1 20, Via2 20, Via3 20, Via4 20, TopVia1 4, TopVia2 2.2
   window func fast_1p32V_m40C trailing +0.721 leading +0.699 ns (at least 0.500) PASS
   stream compare: PASS, 82688 words identical over 18 runs
   xeng_top  signal pins    437 of  437 wired from outside the outline (Metal2 57, Metal3 327, Metal4 53)
   hand-off check: PASS
   hold buffers: 1284
   hold buffers: PASS, none on a reset net
   xeng_top  capacitance/func/slow_1p08V_125C  worst u_tracker.u_power_high.u_macro/A_DOUT[7] 27.04 fF (at most 64)
   xeng_part capacitance/func/slow_1p08V_125C  worst u_operands.g_buffer[1].u_sram.u_macro/A_DOUT[15] 44.09 fF (at most 64)
   part-equivalence: the routed partition netlist proved equal to the RTL

.. table:: Before and after

   ==================================  ===============  ===============
   Figure                              release-06       release-07
   ==================================  ===============  ===============
   commit                              96863c0          4d3db3b
   steps passed                        29 of 29         30 of 30
   top setup and hold (ns)             +0.624, +0.056   +0.820, +0.077
   partition setup and hold (ns)       +1.055, +0.067   +1.100, +0.047
   flat timing, func (ns)              +0.623, +0.056   +0.819, +0.046
   flat timing, shift (ns)             +1.976, +0.056   +0.542, +0.046
   window at the pins, fast (ns)       0.576, 0.716     0.721, 0.699
   window at the pins, slow (ns)       1.538, 1.855     2.005, 1.782
   worst capacitance, top (of limit)   46.1 %           42.3 %
   worst capacitance, partition        80.4 %           68.9 %
   top global routing overflow         47               36
   top routed utilization              53.2 %           51.5 %
   hold buffers, top                   973              1,284
   spare reach by wire, channel        1,045 um         1,454 um
   wall time                           76 minutes       80 minutes
   ==================================  ===============  ===============

4. Not checked
==============

The kit's extra DRC rules are left out at the top at a release of this
size, as the sign-off command notes. The top's 30 equivalence compare
points in ``u_tracker.s2_pow_high`` rest on random cycles, and the
partition's 191 points that the sign-off leaves to random cycles are
proved by the project's own check. The sign-off command's mutant check
still counts partition survivor 102, which the project's long run kills.
The top's global routing starts detailed routing with an overflow of 36.
