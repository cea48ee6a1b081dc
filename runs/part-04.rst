.. ======================================================================
.. part-04.rst
.. Port buffers kept through repair, whole sign-off
.. ======================================================================

===================================
Run part-04: port buffers and GDS
===================================

1. Purpose
==========

Run part-03 left two ports without a buffer between the pin and the
logic (``smp_out_free`` and ``smp_out_valid``). This run keeps a buffer at
every signal port and is the layout of the first whole sign-off of the
partition (``part-signoff-01.rst``). Tool log lines are quoted in the tool
folder (``logs/part-03.txt``).

2. Diagnosis and fixes
======================

The first try kept repair from removing any buffer. Setup fell from
+1.125 to +0.542 ns, and ``smp_out_free`` still reached its register
directly, because its input buffer was already gone after global
placement. That setting was dropped.

The hook after global placement now stitches the chains and then checks
every signal port except ``clk``. An input whose loads are not all
buffers, or an output that is not driven by a buffer of its own, gets an
``sg13g2_buf_4`` under its pin. Every port buffer, new or found, is then
marked so that repair leaves it in place. The scan ports get their
buffers the same way, and the new cells are joined to the supply nets at
once, since the CI supply check runs on that database.

In its first form the hook moved an output port onto the new net. The
port's old net, whose name is the port's, then kept its driver, and the
written netlist had two drivers on ``smp_out_valid``:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 12 s
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": smp_out_valid

The port now keeps its net, and the logic moves to the new one.

3. Results
==========

The hook added 11 buffers (on the eight scan ports, ``smp_out_free``,
``smp_out_valid`` and ``test_mode``) and kept 203. The results before and after are
listed below. Slacks are in ns from the project's own extraction, setup
at the slow corner and hold at the fast one.

.. table:: Before and after

   ===============================  ===========  ==================  ===========
   Item                             part-03      no buffer removal   part-04
   ===============================  ===========  ==================  ===========
   setup                            +1.125       +0.542              +1.001
   hold                             +0.060       +0.053              +0.081
   ports without a buffer           2            at least 1          0
   global route overflow            0            not judged          0
   router violations                0            not judged          0
   standard cells, without fill     33,297       not counted         33,330
   ===============================  ===========  ==================  ===========

The tree has 1,466 buffers, 146 ps of skew by the tree builder and 1.75
to 1.90 ns of latency. Repair on the tree inserted 312 hold buffers, and
41 more after global routing. The worst setup path is the accumulate
bank's read into ``g_bank[1].u_bank.rd_q[3]``, as in part-02. The scan
shift simulation passed on the routed netlist (four chains, 1,031 bits
compared, none wrong), and the floorplan check passed on the globally
placed database. Two broken copies of the routed netlist failed the scan
shift simulation as they must. In one, two flops of chain 1 had their
scan inputs exchanged (125 of 1,031 bits wrong), and in the other, one
scan input of chain 2 was tied low (133 wrong).

4. Not checked
==============

The whole sign-off of this layout is reported in ``part-signoff-01.rst``.
Flat timing with the top is not run.
