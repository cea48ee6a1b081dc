.. ======================================================================
.. parasitics-01.rst
.. Per-corner SPEF of the flow against the sign-off's
.. ======================================================================

==========================================================
Run parasitics-01: the flow's SPEF against the sign-off's
==========================================================

1. Purpose
==========

Each level now hands off one SPEF a corner from its own extraction of
the final DEF, and the flow's final report, the partition's timing views
and every hand-off session read these files. They may stand for the
sign-off's own parasitics only if they equal them. This run compares the
files of both levels at the three corners with those of the sign-off
command, net by net. It was run once and is no step of ``make signoff``.

2. Method
=========

The layouts are those of release 1.2 (commit ``284b636``). ``make
part-parasitics`` and ``make top-parasitics`` extract each final DEF in
OpenROAD, after the flow's cut resistances are set from the technology
LEF, and write the corner files. The extraction log of each level prints
the values used:

.. code-block:: text

   extraction via resistance (ohm a cut, technology LEF): Cont 22, Via1 20, Via2 20, Via3 20, Via4 20, TopVia1 4, TopVia2 2.2
   parasitics slow_1p08V_125C: wire capacitance x 1.12
   parasitics typ_1p20V_25C: wire capacitance x 1
   parasitics fast_1p32V_m40C: wire capacitance x 0.88

Whole sign-off runs of both levels on the same layouts (run signoff-03)
left their files in ``build/signoff/LEVEL/parasitics/``.
``scripts/spef_compare.py`` reads two SPEF files, applies each file's
name map, and compares every header line but the date, vendor, program
and version lines, and the section of every net as text. It exits 1 on
any difference.

3. Results
==========

Every file equals the sign-off's file of the same level and corner, as
listed below. The files differ byte for byte only in their date line and
in the program's name and version.

.. table:: Nets compared

   =========  ======================  ======  ===========  =======
   Level      Corner                  Nets    Equal        Verdict
   =========  ======================  ======  ===========  =======
   xeng_part  slow (1.08 V, 125 C)    33,801  33,801       PASS
   xeng_part  typical (1.20 V, 25 C)  33,801  33,801       PASS
   xeng_part  fast (1.32 V, -40 C)    33,801  33,801       PASS
   xeng_top   slow (1.08 V, 125 C)    24,446  24,446       PASS
   xeng_top   typical (1.20 V, 25 C)  24,446  24,446       PASS
   xeng_top   fast (1.32 V, -40 C)    24,446  24,446       PASS
   =========  ======================  ======  ===========  =======

The script was seen to fail on two wrong inputs. The partition's slow
file against the sign-off's fast file differs in its unit line
(``*C_UNIT 1.12 PF | *C_UNIT 0.88 PF``). The layout program's own
extraction of the release 1.1 partition, with the same rules and via
resistance, against the sign-off's file of that layout differs on every
one of its 33,822 nets and has one net more (``exp_in_data[44]``). Its
capacitance is 6.7 % higher at the median and 46 % higher at the 99th
percentile, and its resistance within 1.6 % for 98 % of the nets, which is
why the flow extracts in OpenROAD. ``tests/test_spef_compare.py`` holds the
same cases on small files.

4. Not checked
==============

The comparison covers the release 1.2 layouts only. A later change of the
sign-off command's extraction would not be seen, since no standing step
repeats it.
