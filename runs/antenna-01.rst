.. ======================================================================
.. antenna-01.rst
.. Strict antenna check on the merged top
.. ======================================================================

=================================================
Run antenna-01: strict antenna check on the top
=================================================

1. Purpose
==========

The sign-off command judges antennas with the router's own check on the
routed database (its ``antenna`` item, read in the run folder of
release-02), and its DRC decks hold no antenna rule. The kit's antenna
deck had not run on the top. That deck decides once per net, with the net joined up to TopMetal2, whether a gate has a
protection diode. A net whose only diode, or driver diffusion, joins it
through a higher metal then passes at the lower metals, although those
were etched before the higher metal joined the diode. The top joins the
partitions' pins on such nets, and the partition's abstract carries no
antenna values, so the router's repair at the top cannot see the gates
inside a partition. The top's flow puts an antenna diode beside each
partition input and beside each gate that a partition drives
(``flow/xeng_top/antenna_diodes.tcl``). A stricter deck had run once outside
the project's scripts on the merged GDS of the earlier layout top-04 and found no marker
(run top-signoff-01, section 4), but neither that deck nor its run was
part of the project, and the final layout had not been checked. This run
checked the merged GDS of the final layout with a stricter deck that
``make`` now writes and judges.

2. Method
=========

``make top-antenna`` writes a copy of the kit's antenna deck into the
build folder (``scripts/antenna_strict.py deck``) with three changes: each
layer's ratio is evaluated with the diode layer, with the net joined only
up to that layer; the layer's metal counts only while the net has no
diode at that point; and every gate is held to the ratio without a diode
(200). The report is then judged (``scripts/antenna_strict.py judge``): a
gate up to a ratio of 220 may stand, any Ant.b marker above it fails, any
marker of another category fails, and a report without the 13 cumulative
categories or with a marker whose ratio cannot be read fails.

``make antenna-negative`` draws two gates of 0.13 um2, each under a Metal2
plate of 60 um2 (ratio 462.8). One has no diode, the other a 1 um2
diffusion that joins the plate through Metal3. The strict deck flagged
both and the judge failed; the kit's deck flagged only the bare gate.

The check ran on the merged GDS of run release-02 (commit ``c99cf22``,
``build/xeng_top/final.gds``, identical to that of signoff-01 but for its
header dates), at commit ``3090c43``, on four threads pinned to cores 0 to
3, with nothing else running.

3. Result
=========

The check passed with no marker, in 14 minutes 15 seconds (08:48:00 to
09:02:15 UTC), at most 3.0 GB in use.

.. code-block:: text

   activ_drw has 26706600 polygons
   metal1_drw has 38157909 polygons
   topmetal1_drw has 41761 polygons
   markers: 0 on 0 gates; over the accepted ratio 220 (Ant.b) or in another category: 0; unreadable: 0
   antenna strict: PASS

The report holds all 31 categories of the deck (Ant.a to Ant.i, Ant.b and
Ant.e for each of the seven metals, Ant.d and Ant.f for each of the six
vias), each with no marker. Since the strict copy holds every gate to the
ratios without a diode and keeps the kit's other rules, a run of the
kit's own deck cannot flag more; it was not run separately.

.. table:: Before and after

   ==============================  ========================  ================================
   Figure                          release-02                antenna-01
   ==============================  ========================  ================================
   antenna check on the top        router's, on the routed   strict copy of the kit's deck,
                                   database                  on the merged GDS
   gates over the ratio            0                         0
   time                            -                         14 minutes
   ==============================  ========================  ================================

4. Not checked
==============

The partition's own GDS was not run through the strict deck on its own;
its content is part of the merged top, which was. Nothing was changed in
the layout.
