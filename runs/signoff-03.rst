.. ======================================================================
.. signoff-03.rst
.. Whole sign-off of the release 1.2 layouts
.. ======================================================================

=================================================
Run signoff-03: whole sign-off before release 1.2
=================================================

1. Purpose
==========

Release 1.2 changes the parasitics of every extraction, the partition's
timing views and the estimates of both levels, so both levels were rebuilt
and signed off whole before the run table's figures were recorded for the
clean release run. The top was built on the partition's new views of each
corner.

2. Method
=========

Both levels were built with ``make part-final part-abstract`` and ``make
top-final``, and each was signed off whole with ``signoff run
signoff/LEVEL.toml -j 10``, one at a time. A first top built at commit
``c4bcc57`` failed on a capacitance limit. Its fix (commit ``284b636``) rebuilt the top
alone, since the partition's inputs did not change, and the top was signed
off whole again. The figures were then written to ``runs/signoff.csv`` by
the sign-off command with ``--record --only
slack,power,size,placement,routing,design`` on the same layouts.

3. Results
==========

The partition gave SIGNOFF PASS with all 30 checks, its record item within
2 % of the release 1.1 figures. The first top failed its electrical item,
with one pin over its limit at the slow corner, and its record item:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 90 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer8348/Y 310.6 fF (at most 300)

The pin is an ``sg13g2_inv_1`` at (450, 888) um that drives two inverters
at y = 370 and 416 um through 1,184 um of wire, which the router took round
the tracker's SRAM column. The top's repair after detailed routing reads
the routed design at nominal capacitance and mends only pins over their
bare limit, so the slow corner's 1.12 took the net over it. A second
``sg13g2_buf_1`` (``load_slew9121``) drove 1,474 um at 91 % of its limit in
a trial build. The hook now repairs the limits once more with 25 % in hand
on the routed extraction, in an incremental global route, and routes the
changed nets again. It resized three cells and routed six nets, with no
violation and no change of slack.

The second top failed only its record item, whose figures were those of
release 1.1:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail setup_slack_ns: 0.82142, recorded as 0.62372 (within 0.192)
           fail wire_length_um: 2.0281e+06, recorded as 1.9814e+06 (within 3.96e+04)
   SIGNOFF FAIL xeng_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The main figures are listed below beside those of release 1.1.

.. table:: Before and after

   ==================================  ===============  ===============
   Figure                              release-06       signoff-03
   ==================================  ===============  ===============
   top setup and hold (ns)             +0.624, +0.056   +0.820, +0.077
   partition setup and hold (ns)       +1.055, +0.067   +1.100, +0.047
   worst capacitance, top (of limit)   46.1 %           42.3 %
   worst capacitance, partition        80.4 %           68.9 %
   worst slew, top and partition       51.2 %, 56.6 %   51.0 %, 51.6 %
   top global routing overflow         47               36
   top hold buffers                    973              1,284
   top routed utilization              53.2 %           51.5 %
   ==================================  ===============  ===============

4. Not checked
==============

The top's trial build with the routed repair's margins alone (20 % and
25 %, without the final repair of limits) was checked only for slack and
electrical items.
