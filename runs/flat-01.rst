.. ======================================================================
.. flat-01.rst
.. Flat timing of the top with its four partitions
.. ======================================================================

==========================================
Run flat-01: top and partitions timed flat
==========================================

1. Purpose
==========

Sign-off times the top with the partitions' timing views, so it sees
neither the paths inside a partition nor the real clock arrival at the
partition's registers. This run times the routed top of run top-04 and
the routed partition of run part-04 as one design. ``make flat-timing``
reads the netlist and the extracted parasitics that each level's sign-off
run leaves, the partition's once for each instance, and reads the top's
constraints as sign-off does. Each mode and corner is a session of its
own. The reports are in ``build/flat/``.

2. Results
==========

The worst slack of each group of paths is listed below, in ns. A hop
runs from a register of one partition to a register of the next. The
rows for a partition count every path through its inputs or outputs,
hops included.

.. table:: Worst slack by group (setup at slow, hold at fast)

   =======================  ==========  =========  ===========  ==========
   Group                    func setup  func hold  shift setup  shift hold
   =======================  ==========  =========  ===========  ==========
   all paths                +0.740      +0.065     +0.057       +0.065
   hop u_part0 to u_part1   +4.574      +0.301     +34.959      +0.301
   hop u_part1 to u_part0   +5.550      +0.603     +35.935      +0.603
   hop u_part2 to u_part3   +4.691      +0.260     +35.076      +0.260
   hop u_part3 to u_part2   +5.432      +0.630     +35.817      +0.630
   hop u_part1 to u_part2   +4.844      +1.065     +35.229      +1.065
   into u_part0             +3.036      +0.433     +0.057       +0.433
   into u_part1             +4.574      +0.301     +1.604       +0.301
   into u_part2             +4.844      +0.374     +3.562       +0.374
   into u_part3             +4.279      +0.260     +1.173       +0.260
   out of u_part1           +1.568      +0.438     +31.953      +0.438
   out of u_part3           +4.286      +0.361     +34.671      +0.361
   =======================  ==========  =========  ===========  ==========

No path fails in either mode at either corner. The worst setup path in
function mode is the top's own, into ``u_tracker.s3_power_high[31]``, as
in the top's sign-off. The worst hold path is the top's write data into a
tracker SRAM (``B_DIN[30]``). The hop between ``u_part1`` and ``u_part2``
is the scan path, which no case analysis cuts in the flat netlist.

3. Clock arrival at the hops
============================

The partitions' registers at the hops are clocked within 0.2 ns of the
top's mean arrival, as listed below. The top's means are those that the
flow measured once its trees were built.

.. table:: Clock arrival at registers (ns)

   ============================  ==========  ==========
   Registers                     slow        fast
   ============================  ==========  ==========
   top, mean of core_clk         2.45        1.19
   top, mean of axi_clk          2.47        1.07
   ``u_part0`` chain outputs     2.63        1.13
   ``u_part1`` chain inputs      2.42        1.05
   ``u_part2`` chain outputs     2.70        1.16
   ``u_part3`` chain inputs      2.57        1.11
   ============================  ==========  ==========

The hold slack of every hop is at least 0.26 ns at the fast corner, and
the scan hops from the top into ``u_part0`` and out of ``u_part3`` keep
0.43 and 0.36 ns, so no lockup latch is needed between the top and a
partition.

4. Findings
===========

The thinnest margin is the reset bound in shift, 0.057 ns. There
``test_mode`` takes ``rst_n`` past the synchronizers to every register,
within the bound of 9.615 ns. The path spends 5.2 ns in the top, in a
string of small buffers on the core reset net that hold repair placed,
and 4.2 ns in the reset tree of ``u_part0``. The partition's timing view
is written in function mode and does not hold this path, so only flat
timing sees it. The net should be rebuffered without the string before
the next layout of the top.

5. Not checked
==============

The typical corner was not timed flat. Crosstalk is not modelled.
