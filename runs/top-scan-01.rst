.. ======================================================================
.. top-scan-01.rst
.. Scan shift of the top through the partitions
.. ======================================================================

===========================================
Run top-scan-01: top scan shift, all chains
===========================================

``make top-scan-sim`` traces every top and partition chain in the final
netlists, checks the counts against both ``scan_chains.txt`` files, and
shifts random bits through the four chains with the partition netlist in
place of the macro. The results are listed below.

=====  =========  ==============  ======  =============
Chain  Top flops  Partition bits  Length  Bits compared
=====  =========  ==============  ======  =============
0      1008       4 x 1999        9004    263
1      1009       4 x 1999        9005    262
2      1008       4 x 1999        9004    263
3      1010       4 x 2000        9010    257
=====  =========  ==============  ======  =============

The run took 7 to 8 s, also on the sign-off copies of both netlists. A
copy with the scan inputs of two neighbouring flops of chain 0 swapped
stopped before simulation (``chain 0: 1007 top flops``, listed 1008), and
one with ``scan_en`` of ``u_part1`` tied low failed with ``1045 wrong``.
Capture, shift timing (specify blocks off) and the flop order within a
chain were not checked. The partition layout is older than its netlist
from synthesis, so ``make part-scan-sim`` rebuilds it unless given ``-o``
on its ``final.v``.
