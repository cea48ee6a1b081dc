.. ======================================================================
.. release-09.rst
.. Release runs of release 1.4, both designs
.. ======================================================================

===================================================================
Run release-09: release 1.4, the released design and the derivative
===================================================================

1. Purpose
==========

Release 1.4 carries the power recovery of runs power-01 to power-03 and
one correction of the register file: the BUSY and FRAMING_ERR
synchronizers no longer take the AXI reset, so the first STATUS read
after ``s_axi_aresetn`` alone shows the core's flags. The tops were laid
out again from the RTL, since the register file is top RTL; the
partitions' RTL and layouts are those of run power-03. No ECO script or
patch was written for either change.

2. Method
=========

Bench before and after the register file's correction. The locked top
testbench reads STATUS in the first cycle after an AXI reset in its runs
``axi_reset`` (core draining, 0x1 expected) and ``control`` (core idle
after a misplaced ``in_first``, 0x2 expected). Its bench check was run
on the RTL of commit ``1b3d824`` with the new testbench, and on commit
``51a64c4``, at both cell counts:

.. code-block:: text

   RTL 1b3d824, xeng_top and xeng_top8 alike:
   FAIL  bench        13 of 15 items passed
         fail run/test=axi_reset: ERROR at 382803000 (cycle 39809): STATUS after the AXI
              reset reads 00000000 (resp 0), expected BUSY alone
         fail run/test=control: ERROR ... STATUS after the AXI reset reads 00000000
              (resp 0), expected FRAMING_ERR alone
   RTL 51a64c4:
   PASS  bench        15 of 15 items passed (xeng_top 94 s, xeng_top8 96 s)

The core side after ``rst_n`` alone was read in the RTL and not changed:
the ingress raises ``in_ready`` only in ``wait``, which it enters once its
ENABLE synchronizer, reset with the core, shows ENABLE again, and its
copies of the stream registers load on every edge from the release until
the start beat. The locked bench's ``core_reset`` run offers the new
stream's first beat from the release with ENABLE still 1 and checks every
word of that stream against the model; it passes.

Release runs. Two clean clones of the project, in folders beside the
locked files, each with an empty build folder and an empty ``HOME``, ran
``make signoff SIGNOFF_FLAGS=--release`` (the released design, six cells)
and ``make signoff8 SIGNOFF_FLAGS=--release`` (the derivative, eight
cells) side by side on the 15 cores of the machine. The layout sessions
run on four threads, so the layouts are those of the same commit built
anywhere: the partitions' final DEF files are equal byte for byte to those
built in the project's own folder, and so are the tops'.

A first pair, from commit ``51a64c4``, gave SIGNOFF PASS at both
partitions and failed at both tops on one check, ``record``: the two
status synchronizers lost their reset, which takes 8 endpoints out of the
reset's exceptions (1,618 to 1,610), and the new top layouts moved setup
slack (``xeng_top`` +0.270 to +0.654 ns, ``xeng_top8`` +0.413 to +0.107 ns)
and the top's wire length beyond the record's 2 %. Every other check of
the sign-off command passed at all four levels, and so did every own step
but one: flat timing of ``xeng_top`` failed in ``shift`` at the slow corner
by 2.372 ns.

.. code-block:: text

   mode shift corner slow_1p08V_125C        setup       hold
   all paths                               -2.372      0.189
   into u_part2                            -2.372      1.216
   u_part2/u_export.g_bank[1].u_fifo.rd_ptr[2]$_DFFE_PP0P_/RESET_B   9.32   11.69   -2.37 (VIOLATED)

With ``test_mode`` at 1, ``rst_n`` runs through the top's reset net, a
string of 20 buffers that repair had made across the die (3.8 ns to
``u_part1``, 6.1 ns to ``u_part2``), and then the partition's own reset
tree, 5.6 ns from its pin, against the 9.615 ns bound of the
constraints. The partition's timing view holds only the setup of its
synchronizer at ``rst_n``, so neither the layout nor the top's sign-off
saw the tree; release 1.3's top met the bound flat by 0.542 ns through its
own buffer tree. Commit ``f15ef50`` holds the paths to the partitions'
``rst_n`` pins to 3.0 ns in the top's repair after the clock tree (a
setting of the layout's session; the sign-off constraints are unchanged),
and flat timing then read +1.790 ns at ``xeng_top`` and +1.373 ns at
``xeng_top8`` on the new layouts. Commit ``6e063f7`` records the tops'
main figures on these layouts with the sign-off command's ``--record``,
from a run of its size, placement, routing, parasitics, corners, power,
slack, exceptions, constrained and sdc checks; the power rows were kept
from run power-03, since such a run counts no partition power (it wrote
the tops' own 43.61 and 44.54 mW).

3. Result
=========

The pair from commit ``6e063f7`` (tag ``release-1.4``) gave SIGNOFF PASS
at all four levels under the release bars, and each run passed all 30 of
its steps. The released design's steps:

.. code-block:: text

   commit 6e063f7, CELLS 6
   started 2026-12-25 16:34:33 UTC
   PASS  part-layout (173 s)
   PASS  part-signoff (1289 s)
   SIGNOFF PASS xeng_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  top-layout (715 s)
   PASS  top-signoff (1977 s)
   SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  flat-timing (56 s)
   PASS  part-equivalence (34 s)
   PASS  part-scan (2 s)
   PASS  top-scan (20 s)
   PASS  part-floorplan (3 s)
   PASS  top-floorplan (3 s)
   PASS  constraint-pairs (0 s)
   PASS  part-current (8 s)
   PASS  top-current (7 s)
   PASS  part-hold (1 s)
   PASS  top-hold (0 s)
   PASS  top-hold-negative (1 s)
   PASS  antenna-negative (11 s)
   PASS  part-spares (13 s)
   PASS  top-spares (9 s)
   PASS  spares-negative (19 s)
   PASS  four-state (25 s)
   PASS  handoff (62 s)
   PASS  handoff-check (97 s)
   PASS  handoff-negative (167 s)
   PASS  clock-window (39 s)
   PASS  window-negative (41 s)
   PASS  top-antenna (2244 s)
   PASS  stream-compare (1425 s)
   PASS  seq-wrap (1524 s)
   PASS  seq-wrap-mutant (1536 s)
   ended 2026-12-25 17:54:05 UTC, 79 minutes
   signoff steps: 30 passed, 0 failed

The derivative's run passed the same 30 steps in 77 minutes (part-layout
169 s, part-signoff 1,305 s, top-layout 462 s, top-signoff 2,070 s, strict
antenna deck 2,306 s, kit comparison 1,527 s):

.. code-block:: text

   SIGNOFF PASS xeng_part8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xeng_top8: 31 passed; not applicable: frozen, rebuilt, faults
   signoff steps: 30 passed, 0 failed

The timing of each level by mode and corner, from the sign-off's reports,
is listed below in ns (setup / hold).

.. table:: Slack by mode and corner, run release-09

   ==========  =====  ===============  ===============  ===============
   Level       Mode   slow (1.08 V,    typical (1.20    fast (1.32 V,
                      125 C)           V, 25 C)         -40 C)
   ==========  =====  ===============  ===============  ===============
   xeng_part   func   +1.157 / +0.189  +2.187 / +0.121  +2.763 / +0.080
   xeng_part   shift  +3.746 / +0.189  +6.027 / +0.121  +7.341 / +0.080
   xeng_top    func   +0.281 / +0.211  +2.959 / +0.129  +3.603 / +0.087
   xeng_top    shift  +2.634 / +0.211  +5.330 / +0.129  +6.878 / +0.087
   xeng_part8  func   +1.189 / +0.235  +2.322 / +0.119  +2.868 / +0.062
   xeng_part8  shift  +4.385 / +0.235  +6.383 / +0.119  +7.550 / +0.062
   xeng_top8   func   +0.346 / +0.178  +2.681 / +0.120  +3.634 / +0.052
   xeng_top8   shift  +2.769 / +0.178  +5.384 / +0.120  +6.865 / +0.052
   ==========  =====  ===============  ===============  ===============

The other figures of the four levels are listed below. Utilization is
that of the project's floorplan check run on each final DEF after the
release runs; global routing overflow is the last figure of the global
router's log.

.. table:: Area, utilization, overflow and power, run release-09

   =================================  ==========  ===========  ==========  ===========
   Figure                             xeng_part   xeng_top     xeng_part8  xeng_top8
   =================================  ==========  ===========  ==========  ===========
   die (um)                           2178.72 x   5169.12 x    2178.72 x   5169.12 x
                                      1292.76     2646.00      1341.90     2744.28
   die area (um2)                     2,816,562   13,677,492   2,923,624   14,185,513
   outline goal (um2)                 2,846,000   13,685,000   2,925,000   14,190,000
   cell area (um2)                    747,204     449,108      787,433     450,483
   routed utilization (floorplan      53.3 %      53.3 %       52.8 %      51.9 %
   check on the final DEF)
   global routing overflow            0           34           0           16
   detailed routing violations        0           0            0           0
   flat timing, func, setup / hold    \-          +0.285 /     \-          +0.334 /
                                                  +0.081                   +0.052
   flat timing, shift, setup / hold   \-          +1.790 /     \-          +1.373 /
                                                  +0.080                   +0.052
   power at the workload (mW)         20.93       127.31       23.52       138.62
   power, release 1.3 (release-08)    26.68       154.93       28.89       165.06
   change of power                    -21.6 %     -17.8 %      -18.6 %     -16.0 %
   static IR drop                     0.044 %     0.233 %      0.038 %     0.246 %
   bench cycles a beat (workload,     8.0, 8.0,   8.0, 8.0,    8.0, 8.0,   8.0, 8.0,
   worst, consecutive)                8.0         8.0          8.0         8.0
   =================================  ==========  ===========  ==========  ===========

The power of each level by group, from the sign-off's power check, is
listed below in mW; the top's own figures leave out its four partitions
(release 1.3's from run power-01).

.. table:: Power by group, run release-09

   ===============  ===============  ===============  ===============  ===============
   Group            xeng_part        top's own        xeng_part8       top8's own
                    (release 1.3)    (release 1.3)
   ===============  ===============  ===============  ===============  ===============
   clock tree and   4.07 (5.69)      3.46 (4.42)      5.08             3.55
   clock gates
   registers        8.44 (11.66)     6.14 (10.14)     9.59             6.29
   combinational    3.65 (3.84)      3.42 (3.06)      4.05             4.00
   macros           4.77 (5.50)      30.58 (30.58)    4.81             30.71
   total            20.93 (26.68)    43.60 (48.20)    23.52            44.54
   ===============  ===============  ===============  ===============  ===============

The own checks on the signed-off databases gave, for the released design
and the derivative: 119,680 words identical over 22 runs of the kit
comparison at both cell counts (1,425 s and 1,527 s of the step's 3,600 s);
no unknown control output after reset in the four-state run, RTL and
netlist; scan shift through 4 chains of 9,004 to 9,010 flops (9,284 to
9,290) with none wrong; no hold buffer on a reset net (418 and 1,704
buffers read; 455 and 1,268); DC current density at worst 0.206 and 0.325
of the kit's limit (0.181 and 0.408); no marker of the strict antenna deck
on the merged top; the window between ``clk`` and ``s_axi_aclk`` at the
pins +0.659 ns trailing and +0.760 ns leading at the fast corner, +1.919
and +1.942 ns at the slow one (+0.562, +0.740; +1.708, +1.785), against
0.5 ns; 220 spare cells at the top in 5 regions (230 in 6), the farthest
cell 976 um of wire from a spare, an autocorrelation link register in the
channel, and 576 um elsewhere; the hand-off views read back within their
bounds, and the bad views failed. The long run past sequence number 127
passed on the RTL and failed on partition mutant 102.

Hand-off views were rebuilt by the release runs from the signed-off
databases (``make handoff`` in each run, in ``build/handoff`` and
``build/handoff_cells8``); the repository commits none of them.

4. Not checked and open
=======================

- The sign-off command's top check times each partition by its timing
  view, which holds only the setup of the partition's reset synchronizer
  at ``rst_n``; the partition's reset tree in ``shift`` is seen only by the
  project's flat timing, and the layout holds the top's share to 3.0 ns by
  a budget that the flat runs of this record check.
- Mutant survivors: at both tops 20, 23 and 26 of all and 94 of control
  (27 of 30, 19 of 20); at both partitions 3 of all and 100 and 108 of
  control (29 of 30, 18 of 20). Top mutant 94 (the ingress stream
  registers' gate open in ``IDLE`` only) and partition mutant 100 (the
  export skid's output gate open on free cycles) need bench cases that the
  bench does not have; 108 is caught by the project's bank bench.
- The tops' equivalence with the RTL leaves 30 of 13,895 compare points
  (13,893 at ``xeng_top8``) to random cycles, and the partitions' 204 and
  272 points; the project's own proof of the routed partition decides every
  point.
- Hold margins stay thin: +0.052 ns at ``xeng_top8`` and +0.062 ns at
  ``xeng_part8`` at the fast corner.
- The two runs shared the machine, so their step times are not comparable
  with those of earlier releases.
