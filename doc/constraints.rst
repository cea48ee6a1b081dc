.. ----------------------------------------------------------------------
.. constraints.rst
.. Timing constraints of both levels and both kits
.. ----------------------------------------------------------------------

=================================
Agate-XENG timing constraints
=================================

1. Design
=========

Agate-XENG is timed at two levels, the top ``xeng_top`` and the partition
``xeng_part``, which is hardened once and placed four times. Each level has
one SDC file per mode, ``func`` and ``shift``, in ``constraints/`` for IHP
SG13G2. The synthesized sky130 reference has the same four files in
``constraints/sky130/``. All times are in ns at the slow corner
(1.08 V, 125 C), and every SDC applies a 5 % derate, early and late, on
cells and nets.

The ``func`` files are also the flow's constraints. Sign-off sets
``SIGNOFF_MODE`` before it reads them, and only then are ``scan_en`` and
``test_mode`` held at 0 by case analysis. The flow reads the same files with
both left free, so that the shift paths through the scan muxes are timed
and get hold repair during layout.

2. Clocks
=========

The clocks of each mode are listed below. Both clocks come from one source,
and the AXI clock is the core clock divided by two outside the block with
aligned rising edges. They are therefore timed together as synchronous
clocks, with no clock groups and no false paths between them, and a path
from one to the other is a single-cycle path of the core clock.

.. table:: Clocks

   ==========  ==============  ==========  ==========  ====================
   Clock       Port            func        shift       Levels
   ==========  ==============  ==========  ==========  ====================
   core_clk    ``clk``         9.615 ns    40 ns       top and partition
   axi_clk     ``s_axi_aclk``  19.23 ns    40 ns       top
   ==========  ==============  ==========  ==========  ====================

Every clock has an uncertainty of 0.3 ns for setup and 0.05 ns for hold.
Every input, clock ports included, is driven by an ``sg13g2_buf_4``, and every
output is loaded with 20 fF.

3. Test controls
================

The values that each reading of the constraints gives to the test controls
are listed below.

.. table:: Case analysis

   ==============  ==============  ==============  ==============
   Port            flow            func sign-off   shift
   ==============  ==============  ==============  ==============
   ``scan_en``     free            0               1
   ``test_mode``   free            0               1
   ==============  ==============  ==============  ==============

In ``shift`` the scan muxes select the chains, the clock gates are held
open, and ``test_mode`` takes the resets past their synchronizers, so the
reset ports reach the registers directly from the tester.

4. Top-level port budgets
=========================

Port delays are counted from the mean arrival of the clock at the level's
own registers. Each SDC sources the sign-off command's ``sdc.tcl`` and takes
the clock and its reference pin from ``at_mean_arrival``, so the same file
serves before and after the clock tree is built. The minimum delay is 0 ns on every
clocked port. The budgets of the top level are listed below.

.. list-table:: Top-level port budgets
   :header-rows: 1
   :widths: 40 12 12 12

   * - Ports
     - Clock
     - func
     - shift
   * - ``in_valid``, ``in_first``, ``in_data``, ``in_ready``
     - core_clk
     - 3.8 ns
     - 10 ns
   * - ``out_valid``, ``out_data``, ``out_ready``
     - core_clk
     - 4.8 ns
     - 10 ns
   * - ``s_axi_*`` except ``s_axi_aresetn``
     - axi_clk
     - 9.6 ns
     - 10 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - core_clk
     - 2.404 ns
     - 10 ns
   * - ``rst_n``, ``s_axi_aresetn``
     - none
     - section 6
     - section 6

The scan ports take 25 % of the core period in ``func`` and every port takes
25 % of the 40 ns tester period in ``shift``. ``scan_en`` and ``test_mode``
are under case analysis in both sign-off modes, and their ``func`` budget
serves the flow only.

5. Partition port budgets
=========================

Every chain port of ``xeng_part`` is registered inside the partition, so a
hop between two partitions, or between a partition and the top's own
registers, runs from one flip-flop to the next. The period is shared out
over the hop as listed below. The launch share runs from the mean clock
arrival through clock to Q and the output buffer to the pin. The capture
share runs from the pin to the register and includes its setup time. The
channel share covers the top-level wire with its repeaters and the clock
skew between the two ends.

.. table:: Shares of one hop

   ======================================================  ==========
   Share                                                   Time
   ======================================================  ==========
   period                                                  9.615 ns
   setup uncertainty                                       0.300 ns
   launch partition, clock to pin                          3.815 ns
   channel, wire, repeaters and skew between ends          1.685 ns
   capture partition, pin to register with setup           3.815 ns
   ======================================================  ==========

The output delay of a partition is what follows its pin, and the input delay
is what precedes it:

* output delay = channel + capture = 1.685 + 3.815 = 5.5 ns
* input delay = launch + channel = 3.815 + 1.685 = 5.5 ns

The launch and capture shares are 3.815 ns each because a flag that crosses
the partition (``smp_out_free`` to ``smp_in_free``, ``exp_out_ready`` to
``exp_in_ready``) may have about 1.9 mm of wire on one side of its register.
The channel share is well over what a hop of a few hundred micrometres needs,
and the rest is margin for clock skew between partitions. The hold budget is
0 ns on both sides. The hop then holds as long as the skew between the two
ends at the fast corner stays below the launch side's shortest clock to pin,
which the flat timing of the top checks.

The budgets of the partition are listed below. They stand as the
partition's own ``[[timing.port]]`` entries in its sign-off configuration.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 40 12 12 12

   * - Ports
     - Clock
     - func
     - shift
   * - ``smp_in_*``, ``smp_out_*``, ``exp_in_*``, ``exp_out_*``
     - core_clk
     - 5.5 ns
     - 10 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - core_clk
     - 2.404 ns
     - 10 ns
   * - ``rst_n``
     - none
     - section 6
     - section 6

6. Exceptions
=============

The constraints hold no multicycle path, no clock group and no false path
between clocks. The exceptions are listed below, with their reasons.

.. list-table:: Exceptions
   :header-rows: 1
   :widths: 34 10 46

   * - Exception
     - Levels
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - both
     - test controls of the mode (section 3)
   * - ``set_max_delay 9.615 -ignore_clock_latency`` from ``rst_n`` and, at the top, ``s_axi_aresetn``
     - both
     - the resets are asserted asynchronously and released through two-stage synchronizers, so their assertion is bounded to one core period
   * - ``set_false_path -hold`` from the same ports
     - both
     - an asynchronous input has no hold relation to a clock

The bound of 9.615 ns is the longest ``set_max_delay`` and is given as
``max_delay_ns`` in both sign-off configurations. The reset ports are listed
as ``reset`` crossings in ``func``, and as ``other`` crossings in ``shift``,
where ``test_mode`` bypasses the synchronizers. The two clocks are listed
as related clocks at the top, so that paths between them are timed as
ordinary paths and not as crossings.

7. IHP and sky130 pairing
=========================

The sky130 files equal the IHP files but for the kit's cell names. The
driving cell is ``sky130_fd_sc_hd__buf_4``, and the sky130 SRAMs, which have
a typical view only, get a derate of 10 % each way on their cell delays.

``scripts/pair_constraints.py`` reads each pair of files in Tcl, once as the
flow reads it and once with ``SIGNOFF_MODE`` set to the file's mode, and
records every SDC command with its evaluated values. Each clock, I/O delay
and exception of the sky130 file must have a counterpart of the same command,
options, object patterns and values in the IHP file, and the other way
round. Standard cell names are compared with the kit prefix mapped, and port
settings and derates are paired the same way. Settings on a kit's own macros
are printed as kit-only and need no counterpart. The script prints every
unpaired command with its file and line, and exits with 1 if there is one.
The results of the present files are listed below.

.. table:: Paired commands per file pair

   =====================  ======  ==========  ==========  ===========  =========
   File                   Clock   I/O delay   Exception   Environment  Kit only
   =====================  ======  ==========  ==========  ===========  =========
   ``xeng_top.func``      4       16          4           7            2
   ``xeng_top.shift``     4       8           4           7            2
   ``xeng_part.func``     3       8           4           7            2
   ``xeng_part.shift``    3       4           4           7            2
   =====================  ======  ==========  ==========  ===========  =========

``tests/test_pair_constraints.py`` runs the script on the project's files and
on copies with one exception removed, one budget changed, one driving cell
changed and one case analysis removed, each of which must fail.

8. Wire parasitics
==================

Every routed database is timed on an extraction of its final DEF, made as
sign-off makes it. OpenROAD's extractor reads the DEF with the LEF files
and the kit's extraction rules, which give the wire resistance and
capacitance, and each cut layer takes the technology LEF's resistance. One
extraction is written as three SPEF files, whose unit line scales the
capacitance by 1.12 at the slow corner, 1 at the typical and 0.88 at the
fast one, with the resistance unchanged. The files equal sign-off's net by
net (run parasitics-01).

Placement, repair and global routing time the design on estimates. Their
wire and via resistance come from the technology LEF, each routing layer's
as its sheet resistance over its minimum width, and their capacitance from
the platform's RC script (run estimates-01). The values are listed below.

.. table:: Resistance and capacitance by layer

   =========  ===================  ==================  ===================  ============================
   Layer      Extraction           Estimates, R        Estimates, C         Source of the estimates
   =========  ===================  ==================  ===================  ============================
   Metal1     rules file           0.844 ohm/um        below 0.001 fF/um    technology LEF, platform
   Metal2     rules, 0.44 ohm/um   0.515 ohm/um        0.169 fF/um          technology LEF, platform
   Metal3     rules, 0.44 ohm/um   0.515 ohm/um        0.183 fF/um          technology LEF, platform
   Metal4     rules, 0.44 ohm/um   0.515 ohm/um        0.166 fF/um          technology LEF, platform
   Metal5     rules, 0.44 ohm/um   0.515 ohm/um        0.086 fF/um          technology LEF, platform
   TopMetal1  rules file           0.0128 ohm/um       0.111 fF/um          technology LEF
   Via1-Via4  20 ohm a cut         20 ohm a cut        -                    technology LEF
   TopVia1    4 ohm a cut          4 ohm a cut         -                    technology LEF
   TopVia2    2.2 ohm a cut        2.2 ohm a cut       -                    technology LEF
   =========  ===================  ==================  ===================  ============================

The resistances of the extraction's wires are the rules file's at minimum
width. Placement before global routing estimates with the platform's
per-length values of 2.07 ohm/um and 0.173 fF/um for signal wires and 2.49
ohm/um and 0.145 fF/um for clock wires, which run estimates-01 did not
compare. Every session that extracts prints the cut resistances it used,
and every stage prints the estimates' resistances. The repair margins of
20 % on capacitance and slew are derived in run estimates-01.
