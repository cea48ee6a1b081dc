.. ======================================================================
.. current-01.rst
.. DC current density of both supply grids
.. ======================================================================

==============================================
Run current-01: supply current density
==============================================

1. Check
========

The sign-off command solves the static supply currents but does not judge
them. Its ``ir`` step writes the current of every grid segment and via
to ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, in amperes, and
``make current-density`` holds each of them to the DC limits of the
kit's technology LEF. The partition was checked on the routed layout of
run part-04, from a run of the ``power`` and ``ir`` checks alone. The top
was checked on the routed layout of run top-04, from the ``ir`` step of
its whole sign-off run, copied to ``build/current/top`` because the next
run empties that folder. The commands were as follows.

.. code-block:: text

   signoff run signoff/xeng_part.toml --only power,ir -j 4 --out build/current/part
   make current-density LEVEL=xeng_part CURRENT_IR=build/current/part/ir
   make current-density LEVEL=xeng_top  CURRENT_IR=build/current/top/ir

The currents are those of the sign-off power at the typical corner
(1.20 V, 25 C) with the workload's activity. The partition draws
25.86 mW, and the top 151 mW with its four partitions.

2. Limits
=========

The LEF gives one average DC limit for each layer. Its values are those
of the SG13G2 Process Specification, section 2.15 (Maximum Current
Densities), which hold for 11 years at 105 C. They are applied as given,
without derating. The specification also allows a larger total current
on narrow Metal1 to Metal5 lines, so the LEF value per um is the stricter
of the two at every width. The limits used are listed below.

.. table:: DC limits

   ================================  ========  ========
   Layer                             Limit     Unit
   ================================  ========  ========
   Metal1                            1         mA/um
   Metal2 to Metal5                  2         mA/um
   TopMetal1                         15        mA/um
   TopMetal2                         16        mA/um
   Via1 to Via4                      0.4       mA/cut
   TopVia1                           1.4       mA/cut
   TopVia2                           10        mA/cut
   ================================  ========  ========

3. Method
=========

A segment takes the width of the DEF supply wire that holds both of its
nodes (the narrowest, where several do). A segment that lies in no
supply wire is inside a cell pin, an SRAM pin or, at the top, a
partition pin. Its width is not in the DEF, so it is judged at the
layer's minimum width, which overstates its density. The SRAMs' Metal4
supply pins are 2.81 um and 4.42 um wide, against the 0.20 um used, and
the partition pins are 4.0 um wide, against 1.64 um.

The grid solver splits some via arrays into several branches and puts
their nodes up to a few um from the via. Each branch is assigned to the
DEF via nearest the line between its nodes, and the branches of one via
are added. The sum is shared equally among the via's cuts. Every via
branch of both levels was assigned to a DEF via.

4. Results
==========

Both levels passed, with no item over its limit. The last lines of the
two reports are quoted below.

.. code-block:: text

   current density xeng_part: PASS, 0 items over the limit, worst ratio 0.1601 (VDD Metal1 pin at 1343.50 642.38)
   current density xeng_top: PASS, 0 items over the limit, worst ratio 0.4092 (VSS Metal4 pin at 27.27 537.50)

The worst ratio of density to limit on each layer is listed below, for
the grid (wires and vias) and for pins, over both nets.

.. table:: Worst ratio to the limit

   ==========  =====  ==========  ==========
   Layer       Kind   xeng_part   xeng_top
   ==========  =====  ==========  ==========
   Metal1      wire   0.092       0.115
   Metal1      pin    0.160       0.247
   Via1        via    0.011       0.027
   Via2        via    0.011       0.027
   Via3        via    0.011       0.027
   Metal4      pin    0.135       0.409
   Via4        via    0.011       0.027
   Metal5      wire   0.007       0.027
   TopVia1     via    0.008       0.044
   TopMetal1   wire   0 (feed)    0.005
   TopMetal1   pin    none        0.027
   TopVia2     via    none        0.009
   TopMetal2   wire   none        0 (feed)
   ==========  =====  ==========  ==========

The most loaded grid item of the partition is the Metal1 rail beside the
via stack at (1348.24, 642.60) um, which feeds the rail from a TopMetal1
strap. It carries 0.041 mA on a 0.44 um rail, and the stack, with 10
cuts on each of Via1 to Via4, carries 0.042 mA. The worst item of the
top is a Metal4 pin of a tracker SRAM, at 0.164 mA. At the pin's real
width (2.81 um or more) its ratio is below 0.03.

5. Failure on a changed input
=============================

To show that the check fails, the partition's current files were copied
to ``build/current/bad/ir`` and the current of the worst rail segment
(line 140986 of ``VDD.current.csv``) was multiplied by 25. The check then
failed with exit status 1 on that item alone, as shown below. The same
kinds of overload, and inputs that cannot be read, are kept as cases of
``tests/test_current_density.py`` on a small grid.

.. table:: Rail segment at (1347.70, 642.60) um

   ==============  ============  ========  =======  =======
   Input           Current       Density   Ratio    Status
   ==============  ============  ========  =======  =======
   sign-off run    4.057e-05 A   0.092     0.092    0
   changed copy    1.014e-03 A   2.305     2.305    1
   ==============  ============  ========  =======  =======

.. code-block:: text

   Metal1     wire   200956     1   2.3045      1.0140   0.44 um    2.3045      1  mA/um   1347.70 642.60        140986
   current density xeng_part: FAIL, 1 items over the limit, worst ratio 2.3045 (VDD Metal1 wire at 1347.70 642.60)

6. Not checked
==============

The solver feeds the partition over its TopMetal1 pins and the top over
its TopMetal2 straps, as ideal sources. No current is computed in those
feed layers, so the partition's TopMetal1 straps are judged only at the
top (as pins) and the top's TopMetal2 straps are not judged at all.
They need the package's feed points. The cell and SRAM pins are judged
at the minimum width, and their own internal wiring is left to the
libraries. The currents are average DC values at the typical corner.
Peak and RMS limits, and currents at the slow or fast corner, were not
checked.
