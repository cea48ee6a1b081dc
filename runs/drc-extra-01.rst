.. ======================================================================
.. drc-extra-01.rst
.. Kit's extra DRC rules on the merged top
.. ======================================================================

=====================================================
Run drc-extra-01: extra rules on the merged top GDS
=====================================================

1. Purpose
==========

The top's sign-off configuration sets ``decks.extra_rules = false``, the
setting of a release above 10,000 cells, so every whole run of the top
checks the merged GDS with the kit's main rules only. The extra rules had
run on the partition's own GDS (run signoff-01, 862 rules, no marker) but
never on the merged top. This run checked the merged GDS of run
signoff-01 with them once.

2. Method
=========

A clean clone of commit ``bea3118`` read the build folder of run
signoff-01. Its copy of the top's configuration differed from the
committed one only in ``extra_rules = true``. The check ran alone with
the DRC group only, on three cores, beside the own checks of run
signoff-01, as below.

.. code-block:: text

   signoff run signoff/xeng_top.toml --only drc -j 3 --out OUT

3. Result
=========

The check passed with no violation, in 26 minutes 48 seconds (06:22:45 to
06:49:32 UTC). Each KLayout session reported at most 1.9 GB in use at its
end.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1605 s
           note: black boxes, not checked inside: xeng_part (passed in build/signoff/xeng_part/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck pass ran 862 KLayout rules

The marker files were read. One of the nine holds one marker, which the
check did not count because it lies inside the black box of
``u_part1``.

.. code-block:: text

   extra5.lyrdb: 'M4.d' Min. Metal4 area (um2) = 0.144
   polygon: (2529.5,1344.275;2529.7,1344.795)

The polygon is a Metal4 wire of the partition, 2.4 um inside its edge
that faces the channel. In the copy that the check reads, the partition
is a black box whose shapes next to its edge are kept, and the two via
pads that join this wire are not among them, so the wire stands alone
at 0.104 um2. In the partition's own GDS the wire and its Via3 and Via4
pads merge into one polygon of 0.1449 um2, as read with KLayout, which
meets the limit of 0.144 um2, and the partition's own run of the extra
rules reported no marker.

.. table:: Before and after

   ==============================  ==================  ==================
   Figure                          signoff-01          drc-extra-01
   ==============================  ==================  ==================
   rules on the merged top         590 (main)          862 (main, extra)
   violations counted              0                   0
   markers inside black boxes      0                   1 (M4.d)
   time of the DRC group           -                   27 minutes
   ==============================  ==================  ==================

4. Not checked
==============

Density was not checked, as in every sign-off run of the top. The
partition's polygon of 0.1449 um2 is 0.0009 um2 above the limit. Nothing
was changed, since the merged GDS passes.
