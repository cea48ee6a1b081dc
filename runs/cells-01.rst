.. ======================================================================
.. cells-01.rst
.. Build-time cell count in stamps, folders and netlist checks
.. ======================================================================

=================================================
Run cells-01: the cell count chosen at build time
=================================================

1. Purpose
==========

The multiply-cell count ``CELLS`` is chosen at build time by the make
variable ``CELLS`` (6 by default, or 8), which passes the define
``XENG_CELLS`` to synthesis of both kits, the equivalence reference and
every simulation, and names the derivative's design descriptions to the
sign-off. This run shows that the released build is unchanged by it, that
the eight-cell build lands in folders of its own, and that a netlist
check refuses a netlist of the other count.

2. Folders and stamps
=====================

Every content stamp hashes the line ``CELLS N`` beside its files, so a
change of ``CELLS`` redoes every stage. The build folders of both builds
after ``make part-final part-abstract top-final`` and the kit netlists
are listed below.

.. table:: Build folders

   ==========================  =========================  ===============================
   Result                      ``CELLS = 6``              ``CELLS = 8``
   ==========================  =========================  ===============================
   partition                   ``build/xeng_part``        ``build/xeng_part8``
   top                         ``build/xeng_top``         ``build/xeng_top8``
   top's early check           ``build/xeng_top_early``   ``build/xeng_top8_early``
   flat IHP and sky130         ``build/verif3``           ``build/verif3_cells8``
   flat timing                 ``build/flat``             ``build/flat_cells8``
   hand-off                    ``build/handoff``          ``build/handoff_cells8``
   sign-off outputs            ``build/signoff/xeng_*``   ``build/signoff/xeng_*8``
   sign-off steps              ``build/signoff_steps``    ``build/signoff_steps_cells8``
   sequence and antenna runs   ``build/seq_wrap``,        ``build/seq_wrap_cells8``,
                               ``build/antenna``          ``build/antenna_cells8``
   ==========================  =========================  ===============================

The top of the derivative reads the partition views of
``build/xeng_part8`` in its synthesis, flow and sign-off configuration
(``part_views`` of ``signoff/xeng_top8.toml``), and the checks on a final
database take the level's module from ``LEVEL`` and the folder from
``CELLS``. ``LEVEL=xeng_top8`` without ``CELLS=8`` stops make with an
error.

3. Released netlists
====================

With the define in place, the six-cell build synthesized again from the
current RTL. Each netlist is byte-equal to the one of run release-07
(release 1.2), as ``cmp`` found.

.. table:: Six-cell netlists against release 1.2

   ==============================  ==================  ==========
   Netlist                         SHA-256 (first 16)  Release-07
   ==============================  ==================  ==========
   partition, ``synth.v``          b82b20e81a1c3b84    equal
   top, ``synth.v``                f0e1db2ce7aa8176    equal
   flat IHP, ``synth.v``           22be8885da6ff592    equal
   flat sky130, ``synth.v``        42636b13a4c8b251    equal
   ==============================  ==================  ==========

The partition's layout was also rebuilt, since its layout stamp changed.
Its final DEF, LEF and three timing views are byte-equal to release-07's,
and its GDS differs from it. The top's layout, rebuilt after the change
of its grid script for the derivative's channel (run signoff8-01), gives a
final DEF and netlist byte-equal to release-07's.

4. Multiply-cell count
======================

``scripts/multiply_cells.py`` counts the distinct ``g_cell[K]`` instances
of a partition netlist, the distinct pairs of partition and cell in a flat
netlist, or the partition instances of a top netlist times the cells of
its partition netlist, and fails unless the count is ``CELLS`` a partition
or four times that flat. The stream comparison, flat timing and both scan
simulations run it first on the netlists they read. On the derivative:

::

   multiply cells, scan shift: 8 of 8 expected (build/xeng_part8/final.v): pass
   multiply cells, scan shift: 32 of 32 expected (build/xeng_top8/final.v: 4 partitions of 8 in build/xeng_part8/final.v): pass

Given the released partition's netlist, the derivative's scan simulation
stopped before simulating (``make part-scan-sim CELLS=8
PART_SCAN_NETLIST=build/xeng_part/final.v``):

::

   multiply cells, scan shift: 6 of 8 expected (build/xeng_part/final.v): FAIL
   make: *** [Makefile:244: part-scan-sim] Error 1

``tests/test_multiply_cells.py`` repeats this on small netlists of each
form, with a missing netlist and a top without partitions as bad inputs.

5. Not checked
==============

The released levels' whole sign-off was not run again here; the
byte-equal netlists stand for it.
