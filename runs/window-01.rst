.. ======================================================================
.. window-01.rst
.. Skew window between clk and s_axi_aclk
.. ======================================================================

==============================================================
Run window-01: 0.5 ns of skew either way between the clocks
==============================================================

1. Cause and fix
================

Release 1.0.1 closed the paths between core_clk and axi_clk with the
uncertainty of each clock alone, 0.300 ns for setup and 0.050 ns for hold.
Any skew that the chip adds between the edges at ``clk`` and
``s_axi_aclk`` comes straight off those slacks, and the hold of the first
stage of the FRAMING_ERR synchronizer left only 0.073 ns at the fast
corner with the sign-off's capacitance scaling. The block's Liberty views
do not carry these paths, so no check made from them could show it.

The top's constraints of both kits now give the paths between the two
clocks, in both directions, an uncertainty 0.5 ns above the base values:
0.300 + 0.500 = 0.800 ns for setup and 0.050 + 0.500 = 0.550 ns for hold,
in ``func`` and in ``shift``. The pairing script pairs the four new lines
of each file with their sky130 counterparts. The flow settings are
unchanged, so the repair adds the hold delay that the larger uncertainty
asks for. ``make handoff-clock-paths`` became a check: it times the paths
between the clocks from the hand-off netlist, SPEF and SDC with the
uncertainty set back to each clock's own, scales the SPEF's capacitance by
1.12 at the slow corner and 0.88 at the fast one as sign-off does, and
fails below 0.5 ns either way, or where a mode or corner has no path or
cannot be timed.

2. Method
=========

From commit ``d0ec766`` with the constraint change uncommitted, in an
empty build folder, on four cores:

.. code-block:: text

   make part-final part-abstract TOOL_CPUS=4-7 TOOL_THREADS=4
   make top-final TOOL_CPUS=4-7 TOOL_THREADS=4
   make handoff TOOL_CPUS=4-7 TOOL_THREADS=4
   make handoff-clock-paths TOOL_CPUS=4-7 TOOL_THREADS=4
   make handoff-clock-paths-negative TOOL_CPUS=4-7 TOOL_THREADS=4 \
        (its bad input then: the hand-off views of release 1.0.1)
   make handoff-timing-check TOOL_CPUS=4-7 TOOL_THREADS=4
   taskset -c 4-7 signoff run signoff/xeng_top.toml -j 4 --only timing --out build/signoff-window

The partition came out identical to that of release 1.0.1 (same
``final.def``). The top took 2 minutes from synthesis to GDS. The
negative case ran the check on the hand-off views of release 1.0.1 (run
release-04, layout of run top-07). Those views are not in the
repository, so the committed negative case times the current views with
``s_axi_aclk`` trailing ``clk`` by 0.6 ns outside the block, which must
fail on the trailing side. The slacks of the paths between the
clocks with the stated uncertainty were also read in two sessions of the
layout program: on the flow's final database with its own extraction and
both corners loaded, as its final report reads it, and on the sign-off's
database and SPEF files with the project SDC, one mode and corner each.

3. Result
=========

The check passes on the new views and fails on those of release 1.0.1,
in every mode and corner.

.. code-block:: text

   window func slow_1p08V_125C trailing +1.861 leading +1.742 ns (at least 0.500) PASS
   window func fast_1p32V_m40C trailing +0.709 leading +0.719 ns (at least 0.500) PASS
   window shift slow_1p08V_125C trailing +1.861 leading +1.742 ns (at least 0.500) PASS
   window shift fast_1p32V_m40C trailing +0.709 leading +0.719 ns (at least 0.500) PASS
   clock paths: PASS

   window func fast_1p32V_m40C trailing +0.073 leading +0.434 ns (at least 0.500) FAIL
   negative case: the check failed on the window, as it must

The skew tolerated at the clock pins is compared below, in ns, from the
hand-off views of each layout.

.. table:: Skew window before and after

   =====  ======  ====================  ====================
   Mode   Corner  top-07 (1.0.1)        window-01
                  trails / leads        trails / leads
   =====  ======  ====================  ====================
   func   slow    +0.387 / +1.083       +1.861 / +1.742
   func   fast    +0.073 / +0.434       +0.709 / +0.719
   shift  slow    +0.387 / +1.083       +1.861 / +1.742
   shift  fast    +0.073 / +0.434       +0.709 / +0.719
   =====  ======  ====================  ====================

The worst hold paths at the fast corner are the BUSY synchronizer's
first stage (``u_ingress.busy`` to ``u_regs.u_busy_sync.stage1``, +0.709 ns)
and the core's copy of the burst level (``u_regs.burst_level[15]`` to
``u_ingress.burst_level[15]``, +0.719 ns). In release 1.0.1 they were the
FRAMING_ERR synchronizer (+0.073 ns) and ``u_ingress.gain_target[11]``
(+0.434 ns), so the leading edge was short of 0.5 ns too.

The slacks with the stated uncertainty (0.800 and 0.550 ns) are listed
below, in ns, for ``func``. ``shift`` gives the same hold figures, and
setup of +14.5 ns or more.

.. table:: Slack between the clocks with the stated uncertainty

   ===================  ======  ==================  ==================
   Direction            Corner  Flow, setup / hold  Sign-off, setup /
                                                    hold
   ===================  ======  ==================  ==================
   core_clk to axi_clk  slow    +5.990 / +1.272     +5.861 / +1.355
   core_clk to axi_clk  fast    +7.629 / +0.247     +7.605 / +0.269
   axi_clk to core_clk  slow    +4.527 / +1.290     +3.935 / +1.235
   axi_clk to core_clk  fast    +6.905 / +0.195     +6.743 / +0.147
   ===================  ======  ==================  ==================

The sign-off command's own report shows one of these paths, in its
setup report of ``func`` at the slow corner.

.. code-block:: text

   Startpoint: u_ingress.framing_err$_DFFE_PP0P_   Endpoint: u_regs.u_framing_sync.stage1$_DFF_PP0_   5.8607 slack (MET)
   PASS  slack        45 of 45 items passed, 57 s
   PASS  sdc          23 of 23 items passed, 112 s
   FAIL  clocks       14 of 16 items passed, 111 s
           fail slew/func/typ_1p20V_25C: 164.09 ps (at most 150), u_distrib.g_chain[0].u_fifo.g_entry[6].value[9]$_DFF_P_/CLK; 1 of 4039 pins over
   SIGNOFF FAIL xeng_top (not signed off): 7 passed; failed: clocks

The repair met the new uncertainty on every path between the clocks. The
top's other figures moved as follows.

.. table:: Top before and after

   ==================================  ===============  ===============
   Figure                              top-07           window-01
   ==================================  ===============  ===============
   setup slack, flow (ns)              +0.389           +0.515
   hold slack, flow (ns)               +0.085           +0.036
   setup slack, sign-off (ns)          +0.880           +0.927
   hold slack, sign-off (ns)           +0.072           +0.025
   hold buffers in the final netlist   1,080            901
   hold buffers between the clocks     83               106
   AXI clock delay buffers             27               26
   worst capacitance, slow corner      297.4 fF         284.1 fF
   clock-pin slew, typical             65.2 ps          164.1 ps
   sign-off timing group               pass             FAIL (clocks)
   ==================================  ===============  ===============

Synthesis reads the new constraints, so the top's netlist and layout
changed throughout. The repair passes inserted 333, 784 and 117 hold
buffers (262, 737 and 343 in top-07). The worst hold at sign-off, +0.025 ns
at the fast corner, is on ``u_tracker.slot[0]`` into the address of an
autocorrelation SRAM, not between the clocks.

4. Failed or unchecked
======================

The sign-off's clock-pin slew item fails at the typical corner. One
register of a distributor FIFO entry (``u_distrib.g_chain[0].u_fifo.g_entry[6].value[9]``)
was placed by global placement 268 um from the other five sinks of its
leaf net under the entry's clock gate, and that leaf net carries 202 fF of
wire. Two trial builds with only the tree's options changed on the make
command line passed the clocks item, and both then failed the sign-off's
capacitance item at the slow corner in the tracker, as below. Neither
trial is the layout of this record.

.. code-block:: text

   CTS_ARGS += -max_sink_slew 0.15                clock slew 54.3 ps;  capacitance max_cap11820/X 325.8 fF, u_tracker.s1_high[2]$_DFF_P_/Q 321.3 fF
   CTS_ARGS += -sink_clustering_max_diameter 100  clock slew 62.9 ps;  capacitance u_tracker.s1_low[0]$_DFF_P_/Q 311.3 fF, rebuffer8917/X 310.1 fF

The hand-off SPEF is extracted with the database's via resistance of
2 ohm a cut on Via1 to Via4, where sign-off sets 20 ohm. The window from
the hand-off views is therefore not exactly the sign-off's. With the
sign-off's slacks above and 0.5 ns added back, the window is 1.855 /
1.735 ns at the slow corner and 0.769 / 0.647 ns at the fast one, against
1.861 / 1.742 and 0.709 / 0.719 from the views. The capacitance scaling of
the check is the sign-off's, and the resistance is not.

Only the timing group of the sign-off was run. The typical corner was not
measured by the check. The sky130 constraints were paired with the IHP
ones and not read by a sky130 synthesis. Flat timing with the partition
netlists was not run.
