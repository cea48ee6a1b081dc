.. ======================================================================
.. stream-01.rst
.. Output streams of the IHP and sky130 netlists
.. ======================================================================

=====================================
Run stream-01: kit stream comparison
=====================================

1. Setup
========

The whole design was synthesized flat twice, from the same RTL with the
wrappers of each kit (``make ihp-synth-flat`` and ``make sky130-synth``).
The IHP netlist uses the slow corner (1.08 V, 125 C) and the top's
functional constraints. The sky130 netlist uses ``sky130_fd_sc_hd`` at
``ss_100C_1v60`` with the typical-only Liberty views of the SRAM macros, and
``constraints/sky130/xeng_top.func.sdc``. Tool log lines are quoted in the
tool folder (``logs/stream-01.txt``).

The two netlists are listed below.

.. table:: Netlists

   =======  ========  =========  ======  ================================
   Kit      Cells     Registers  Macros  Macro types
   =======  ========  =========  ======  ================================
   IHP      121,271   36,013     20      1P 256x64, 2P 1024x32, 2P 512x32
   sky130   94,779    36,021     36      1RW+1R 256x32, 1RW+1R 512x32
   =======  ========  =========  ======  ================================

The sky130 netlist has 8 more registers, one for each 1024x32 bank
wrapper, which registers the half of the macro pair that is read.

``make stream-compare`` built the top-level testbench on each netlist as
a two-state simulation without delays. Standard cells come from models
written from the slow Liberty file, and each clock gate from a latch model
that the script writes from the cell's Liberty attribute. The SRAMs use
the kits' own Verilog models, with the sky130 models' access messages
turned off. Every run of ``design.json`` was run on both netlists with
``+print_words``, which prints each accepted output word and its cycle, and
the two streams were compared word by word, cycle included.

Each run was made from two start states. In the first every register and
memory bit starts at 1 on both kits. In the second every register and
memory bit is drawn at random, from seed 1 on IHP and seed 2 on sky130, so
the two kits start from different SRAM contents.

2. Results
==========

The streams of both kits are listed below, with the time of each run on
one core. Builds took 6 s for each kit, and the whole comparison took
13 min on two cores.

.. table:: Streams by run

   ======  ===============  ======  =======  ==========  =========
   Start   Run              Words   IHP (s)  sky130 (s)  Result
   ======  ===============  ======  =======  ==========  =========
   ones    test=workload    8,704   45       77          identical
   ones    test=k17         1,088   26       47          identical
   ones    test=core_reset  1,088   30       62          identical
   ones    test=axi_reset   1,088   29       43          identical
   ones    test=resets      544     25       37          identical
   ones    test=control     1,632   46       85          identical
   ones    test=k20         8,704   62       107         identical
   random  test=workload    8,704   46       84          identical
   random  test=k17         1,088   33       48          identical
   random  test=core_reset  1,088   42       43          identical
   random  test=axi_reset   1,088   28       41          identical
   random  test=resets      544     25       42          identical
   random  test=control     1,632   45       77          identical
   random  test=k20         8,704   63       110         identical
   ======  ===============  ======  =======  ==========  =========

Every run passed on both kits, and all 45,696 words agree in value, order
and cycle:

::

   stream compare: PASS, 45696 words identical over 14 runs

The streams from random starts are also identical to those from the
all-ones start, so no SRAM content from before a start reaches the output.

3. Failures from a random start, and their fix
==============================================

The first comparison used the testbench before its last change. Every run
from a random start then failed on both kits at the first clock edge, with
one or two errors there and none later, while its stream was still
identical on both kits:

::

   random test=workload on ihp: bench failed (ERROR at 5000 (cycle 0): AXI ready or valid output not 0 while s_axi_aresetn is asserted)
   random test=workload on sky130: bench failed (ERROR at 5000 (cycle 0): in_ready or out_valid not 0 while rst_n is asserted)
   stream compare: FAIL, 7 of 14 runs

The testbench asserts both resets 1 ns after time zero and checked at the
first rising edge that ``in_ready``, ``out_valid`` and the AXI ready and
valid outputs are 0. The logic behind these outputs is cleared by the
output of a reset synchronizer. When the second stage of that synchronizer
starts at 0, its output never falls, so the asynchronous clears of the
registers behind it see no falling edge and keep their drawn values until
the first clock edge, which is the edge at which the testbench sampled the
outputs. Flops in silicon clear on the level, so the failure came from the
start state of the simulation and not from the netlists. The RTL, built
the same way, failed in the same place from seeds 1, 2 and 3, and passed
from the all-ones start.

The testbench now leaves the first clock edge of the first reset of each
domain unjudged. The results before and after that change are listed
below.

.. table:: Before and after

   ==============================  ===================  ===================
   Figure                          Before               After
   ==============================  ===================  ===================
   runs passed, all-ones start     7 of 7               7 of 7
   runs passed, random start       0 of 7               7 of 7
   words identical between kits    45,696 of 45,696     45,696 of 45,696
   verdict                         FAIL, 7 of 14 runs   PASS
   ==============================  ===================  ===================

4. Check of the comparison
==========================

The comparison was run once on a copy of the IHP netlist in which one
``nand2`` cell on the path to ``out_data[3]`` was replaced by a ``nor2``
cell, for ``test=k17`` alone. The results are listed below.

.. table:: Faulty netlist against the good one

   =====================  ==========================  ===================================
   Figure                 Good netlist                One gate changed
   =====================  ==========================  ===================================
   k17 stream, ones       identical, 1,088 words      differs at word 0, cycle 38,450
   k17 bench on IHP       pass                        unexpected word 0000c0000010fa79
   script verdict         identical                   ``FAIL, 2 of 2 runs``
   =====================  ==========================  ===================================

The script also fails with the reason when a netlist is missing, when a
cell has no model, when a build or a run runs out of its time, when the
printed words do not match the count that the testbench reports, and when
a run sends no word on either kit.

5. Not checked
==============

* The netlists are flat synthesis netlists. The IHP layout netlists (the
  top with its hardened partitions, scan chains and repair buffers) were
  not run.
* Cells were modelled without delays, so no timing was simulated.
* The sky130 reference was synthesized but not placed, and its SRAM
  timing rests on typical views only.
