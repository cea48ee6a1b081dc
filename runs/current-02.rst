.. ======================================================================
.. current-02.rst
.. Current density with macro pins at their width
.. ======================================================================

==================================================
Run current-02: macro pins judged at their width
==================================================

1. Cause and fix
================

With the top fed only at its west and east edges (run ir-01), the
current density check failed on 8 segments of the westernmost ``VSS!``
pin of the tracker SRAMs, with a worst ratio of 1.3992. The check judged
every segment outside a DEF supply wire at the layer's minimum width,
0.20 um on Metal4, whereas the SRAM's ``VSS!`` pins are Metal4 stripes
4.42 um wide. The failure was therefore false.

``scripts/current_density.py`` now reads the LEFs given with
``--macro-lef`` and the DEF's COMPONENTS. It places the supply pin
rectangles of each master with the instance's place and orientation,
and a segment whose two nodes lie in such a rectangle on the same layer
is judged at the rectangle's smaller side, as kind ``pin``. A pin
belongs to the nets whose DEF connection list names it (``( * VSS! )``
on both levels). A pin of USE POWER or GROUND that no net names is
taken by every net of that use. A segment that lies in no supply wire
and no known pin shape keeps the minimum width and is reported as kind
``pin?``. The report lists each macro LEF with its placed instances and
pin shapes, so that a LEF that matches nothing in the DEF is seen.

``make current-density`` passes the SRAM LEFs of the level, and at the
top also the partition's abstract (``build/xeng_part/xeng_part.lef``).
The cell LEF is not passed, so Metal1 segments in cell pins stay at the
minimum width.

2. Runs
=======

The partition was checked on the currents of run part-signoff-02 and the
routed DEF of run part-04. The top was checked on the currents of run
ir-01 (``build/h4/ir-out/ir``) and the DEF that this run exported from
the layout with edge pins (``build/h4/ir-out/layout/final.def``), with
the top's LEFs. The commands were as follows.

.. code-block:: text

   make current-density LEVEL=xeng_part
   python3 scripts/current_density.py --level xeng_top --ir build/h4/ir-out/ir \
     --def build/h4/ir-out/layout/final.def --lef $PLATFORM_DIR/lef/sg13g2_tech.lef \
     --macro-lef $SRAM_REF/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
     --macro-lef build/xeng_part/xeng_part.lef

"Before" in the tables below is the script of run current-01 on the same
inputs.

3. Results
==========

Both levels pass. Every Metal4 pin segment of both levels and every
TopMetal1 pin segment of the top lies in a known pin shape. The last
lines of the two reports are quoted below.

.. code-block:: text

   pins: /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef: 4 placed, 448 supply pin shapes
   pins: build/xeng_part/xeng_part.lef: 4 placed, 176 supply pin shapes
     Metal4     pin      1760     0   0.0633      0.5597   4.42 um    0.1266      2  mA/um   27.27 537.50          145580
   current density xeng_top: PASS, 0 items over the limit, worst ratio 0.2582 (VDD Metal1 pin? at 4898.57 1337.78)
   current density xeng_part: PASS, 0 items over the limit, worst ratio 0.1601 (VDD Metal1 pin? at 1343.50 642.38)

The worst ratio of each pin group is listed below, before and after. No
wire or via figure changed.

.. table:: Worst ratio of pin segments

   =========  =========  ====  ================  ================  ============
   Level      Layer      Net   Before            After             Pin width
   =========  =========  ====  ================  ================  ============
   xeng_top   Metal4     VSS   1.3992 (8 over)   0.0633            4.42 um
   xeng_top   Metal4     VDD   0.6718            0.0304            4.42 um
   xeng_top   TopMetal1  VDD   0.2026            0.0830            4.00 um
   xeng_top   TopMetal1  VSS   0.1785            0.0732            4.00 um
   xeng_part  Metal4     VDD   0.1345            0.0096            2.81 um
   xeng_part  Metal4     VSS   0.1074            0.0049            4.42 um
   =========  =========  ====  ================  ================  ============

The segments that remain at the minimum width are listed below. The
TopMetal2 segments at x = 5220 um lie in the top's own east supply pins,
which are DEF pins and not macro pins.

.. table:: Segments of kind pin?

   =========  =========  =============  =============  ===========
   Level      Layer      VDD segments   VSS segments   Worst ratio
   =========  =========  =============  =============  ===========
   xeng_top   Metal1     13472          14370          0.2582
   xeng_top   TopMetal2  68             70             0.1822
   xeng_part  Metal1     19690          20163          0.1601
   =========  =========  =============  =============  ===========

A trial at the top with the cell LEF added found 9198 of the ``VDD`` and
10503 of the ``VSS`` Metal1 segments in cell pins. The worst ratio of the
rest was 0.2278, on ``VSS``.

4. Failure on a changed input
=============================

The current of the worst Metal4 pin segment (line 145580 of the top's
``VSS.current.csv``) was multiplied by 20 in a copy. The check then
failed with exit status 1 on that item alone, at the pin's width, as
shown below. A macro LEF that cannot be read (here ``--macro-lef missing.lef``)
ends the check with status 2.

.. code-block:: text

   Metal4     pin      1760     1   1.2663     11.1940   4.42 um    2.5326      2  mA/um   27.27 537.50          145580
   current density xeng_top: FAIL, 1 items over the limit, worst ratio 1.2663 (VSS Metal4 pin at 27.27 537.50)
   current density xeng_top: ERROR, LEF missing.lef: No such file or directory

``tests/test_current_density.py`` places a macro in each of the eight
orientations and checks the pin width, a narrow pin over its limit, a
pin of the other net, and broken macro inputs. Changing the FS or FW
transform, or taking the larger side of a rectangle, made those tests
fail.

5. Not checked
==============

The top's DEF supply pins are not read, so its TopMetal2 pin segments
stay at the minimum width. Pin polygons are left out, and a segment in
one is judged at the minimum width. A pin made of several abutting
rectangles is judged at the narrowest one that holds both nodes, which
can understate its width. The top's layout with edge pins is not yet a
routed run of the flow (run ir-01, section 6), so its figures must be
taken again on the next top layout.
