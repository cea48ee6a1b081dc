.. ======================================================================
.. release-06.rst
.. Release run of release 1.1
.. ======================================================================

==================================================
Run release-06: release 1.1, one clean release run
==================================================

1. Purpose
==========

Release 1.1 adds, at both levels, Liberty views of the scan shift mode
with a read-back of every port, a check that every pin of each abstract is
reached from outside (run handoff-02), a window of 0.5 ns either way
between ``clk`` and ``s_axi_aclk`` (run window-01), spare cells (run
spares-01), repair margins of 20 % on capacitance and slew (run
margins-01), and the tracker SRAMs against the south row's halo with the
router's pin-access share cut by region (run overflow-01). The RTL is that
of release 1.0.1. ``make signoff`` gained five steps: the spare cells of
both levels, their bad case, the clock window and its bad case.

2. Method
=========

The sign-off compares its main figures with ``runs/signoff.csv`` within
2 %. A whole ``make signoff SIGNOFF_FLAGS=--release`` of commit
``d781ba7`` in the development folder (run signoff-02, 86 minutes) gave
SIGNOFF PASS for the partition. The top failed only its record item
(setup slack +0.624 ns against the recorded +0.880 ns), and the step
``handoff-check`` failed, because the read-back counted two warnings of
the timer on every open output of a spare cell. The figures were then
written to ``runs/signoff.csv`` by the sign-off command itself, with
``--record`` and ``--only slack,power,size,placement,routing,design`` on
the same databases (commit ``b83e2e4``), and the read-back was fixed to pass
over open outputs (commit ``96863c0``). A first clean run of ``b83e2e4``
(release-05) gave SIGNOFF PASS at both levels and was stopped once the
read-back fault was known.

This run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of commit ``96863c0`` in a folder beside the locked files, with an empty
build folder and an empty ``HOME``.

3. Result
=========

Both levels gave SIGNOFF PASS under the release bars, and all 29 steps
passed, in 76 minutes of wall time (19:17:55 to 20:34:49 UTC). The step
lines and verdicts are quoted below.

.. code-block:: text

   commit 96863c0
   started 2026-12-23 19:17:55 UTC
   PASS  part-layout (86 s)
   PASS  part-signoff (521 s)
   SIGNOFF PASS xeng_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  top-layout (131 s)
   PASS  top-signoff (1091 s)
   SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  flat-timing (42 s)
   PASS  part-scan (2 s)
   PASS  top-scan (10 s)
   PASS  part-floorplan (2 s)
   PASS  top-floorplan (2 s)
   PASS  constraint-pairs (1 s)
   PASS  part-current (5 s)
   PASS  top-current (4 s)
   PASS  part-hold (1 s)
   PASS  top-hold (0 s)
   PASS  top-hold-negative (1 s)
   PASS  antenna-negative (7 s)
   PASS  part-spares (7 s)
   PASS  top-spares (6 s)
   PASS  spares-negative (88 s)
   PASS  top-antenna (982 s)
   PASS  stream-compare (549 s)
   PASS  four-state (15 s)
   PASS  seq-wrap (338 s)
   PASS  seq-wrap-mutant (337 s)
   PASS  handoff (74 s)
   PASS  handoff-check (113 s)
   PASS  handoff-negative (140 s)
   PASS  clock-window (30 s)
   PASS  window-negative (29 s)
   ended 2026-12-23 20:34:49 UTC, 76 minutes
   signoff steps: 29 passed, 0 failed

The routed DEF files of both levels are identical to those of run
signoff-02, from whose databases the run table's figures were recorded.
The layout picture is ``doc/images/xeng_top_routed.png``.

.. code-block:: text

   window func fast_1p32V_m40C trailing +0.576 leading +0.716 ns (at least 0.500) PASS
   stream compare: PASS, 82688 words identical over 18 runs
   xeng_top  signal pins    437 of  437 wired from outside the outline (Metal2 58, Metal3 327, Metal4 52)
   hand-off check: PASS
   hold buffers: 973, none on a reset net
   xeng_top  capacitance/func/slow_1p08V_125C  worst u_tracker.u_auto_high.u_macro/A_DOUT[4] 29.53 fF (at most 64)
   xeng_part capacitance/func/slow_1p08V_125C  worst u_operands.g_buffer[1].u_sram.u_macro/A_DOUT[23] 51.47 fF (at most 64)

.. table:: Before and after

   ==================================  ===============  ===============
   Figure                              release-04       release-06
   ==================================  ===============  ===============
   commit                              999614d          96863c0
   steps passed                        24 of 24         29 of 29
   top setup and hold (ns)             +0.880, +0.072   +0.624, +0.056
   partition setup and hold (ns)       +1.011, +0.066   +1.055, +0.067
   window at the pins, fast (ns)       0.073, 0.434     0.576, 0.716
   worst capacitance, top (of limit)   99.1 %           46.1 %
   worst capacitance, partition        78.7 %           80.4 %
   top global routing overflow         1,282            47
   spare cells, partition and top      none             320 and 220
   top routed utilization              53.1 %           53.2 %
   wall time                           67 minutes       76 minutes
   ==================================  ===============  ===============


4. Not checked
==============

The kit's extra DRC rules are left out at a release of this size, as the
sign-off command notes. The top's 29 equivalence compare points in
``u_tracker.s2_pow_high`` rest on random cycles. The sign-off command's
mutant check still counts partition survivor 102, which the project's
long run kills. The top's global routing starts detailed routing with an
overflow of 47.
