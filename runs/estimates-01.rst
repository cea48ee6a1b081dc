.. ======================================================================
.. estimates-01.rst
.. Wire estimates against extraction on release 1.1
.. ======================================================================

====================================================
Run estimates-01: wire estimates against extraction
====================================================

1. Purpose
==========

Placement, repair and global routing time the design on estimated wires,
whose resistance and capacitance per micron come from the platform's RC
script. The sign-off extracts the routed layout with the kit's rules file
and the technology LEF's cut resistance of 20 ohm on Via1 to Via4. The
platform's wire resistances (8.55, 2.54, 1.54, 0.63 and 0.68 ohm/um on
Metal1 to Metal5) lie well above the kit's sheet values and fall with
layer height, so they may fold the vias in, and adding 20 ohm vias to them
would count the vias twice. This run measures, net by net on the release
1.1 layout of both levels, how far each candidate set of estimate values
lies from the extraction.

2. Method
=========

``make rc-compare LEVEL=xeng_part`` and ``LEVEL=xeng_top`` ran with
``RC_INPUT`` and ``RC_PART_VIEW`` pointed at copies of the release 1.1
build folders (the layouts of run release-06), on two cores, in under a
minute each. The target runs ``flow/estimates/compare.tcl`` three times
and ``scripts/rc_compare.py`` twice:

1. OpenROAD reads the routed DEF with its LEF files, gives every cut layer
   the technology LEF's resistance and extracts with the kit's rules, as
   the flow's extraction and the sign-off do. The layout program reads the
   same DEF and writes the routed length on each layer and the cuts on
   each cut layer of every net, from the database wires. Their totals by
   layer equal the router's own wire length summary of the partition.
2. The script fits the extracted resistance of every signal net by least
   squares to its routed lengths and cuts, and its capacitance to its
   lengths, and writes one file of ``set_layer_rc`` values for each
   candidate set.
3. The layout program reads the global route database with the slow
   libraries. The router's per-net report gives each net's global route
   length by layer and its vias. For each set the session sources the
   platform's RC script, then the set's file, and writes the estimates as
   SPEF with ``estimate_parasitics -global_routing``.
4. The script compares every signal net found in both files, by total
   capacitance with coupling, by the sum of its resistors and by the
   largest Elmore delay from the driver to a sink, with the sinks' input
   pin capacitance from Liberty. Nets are grouped by their main routed
   layer and by routed length.

The candidate sets are listed below. All but ``kit_lef`` and
``extraction_fit_rc`` keep the platform's capacitance.

.. table:: Candidate estimate sets

   =================  ===============================================================
   Set                Values
   =================  ===============================================================
   platform           the platform's RC script as installed, 2 ohm vias
   platform_kit_vias  the platform's wires, the technology LEF's vias
   kit_sheet          the technology LEF's resistance: RPERSQ over minimum width, vias
   kit_lef            kit_sheet with the LEF's area and edge capacitance
   extraction_fit     wire and via resistance fitted to this level's extraction
   extraction_fit_rc  extraction_fit with fitted capacitance per layer
   =================  ===============================================================

The partition has 32,186 signal nets with wires and the top 22,804. The
1,636 and 1,303 clock nets were left out, because the tree builder prices
its trunks by layer. No extracted net had a loop of resistors.

3. Results
==========

3.1 Wire and via values
-----------------------

The extraction's wire resistance is that of the rules file, 0.44 ohm/um on
Metal2 to Metal5 at minimum width, and its via resistance is the LEF's.
The fit recovers both at both levels, as the tables below show. The
technology LEF's sheet values are 17 % above the rules file. The column
"no vias" fits the resistance to the wire lengths alone, as a fit that
folds the vias in would. It gives 1.4 to 7 times the sheet value and
differs between the levels.

.. table:: Wire values by layer (ohm/um and fF/um; xeng_part / xeng_top)

   =========  ===============  ==========  =====  ===========  =============  ==========  =====  ===========
   Layer      Routed um        R platform  R LEF  R fit        R fit no vias  C platform  C LEF  C fit
   =========  ===============  ==========  =====  ===========  =============  ==========  =====  ===========
   Metal2     481,909/373,729  2.535       0.515  0.441/0.440  3.644/1.845    0.169       0.093  0.122/0.165
   Metal3     697,433/545,982  1.543       0.515  0.441/0.441  0.976/1.230    0.183       0.092  0.164/0.165
   Metal4     338,851/454,067  0.631       0.515  0.431/0.440  1.565/1.058    0.166       0.092  0.113/0.153
   Metal5     386,811/362,923  0.684       0.515  0.440/0.440  0.745/0.743    0.086       0.089  0.153/0.148
   TopMetal1  7,958/68,770     -           0.013  0.004/0.008  -1.169/0.506   -           0.111  0.057/0.116
   =========  ===============  ==========  =====  ===========  =============  ==========  =====  ===========

The platform's script sets no value for TopMetal1, where the LEF's stand.
The partition's 7,958 um of TopMetal1, under 0.5 % of its wire, is too
little for that fit.

.. table:: Via values (ohm a cut; fits of xeng_part / xeng_top)

   ========  ========  ===  ===========  ===============
   Cut       Platform  LEF  Fit          Cuts
   ========  ========  ===  ===========  ===============
   Via1      2.00      20   20.08/20.05  115,962/74,570
   Via2      2.00      20   20.03/20.07  103,139/67,999
   Via3      2.00      20   20.08/20.08  16,794/15,111
   Via4      2.00      20   20.12/20.16  5,918/9,156
   TopVia1   0.40      4    4.21/4.20    256/3,708
   ========  ========  ===  ===========  ===============

3.2 The platform's estimates
----------------------------

The installed set gives 0.29 to 0.66 of the extracted resistance on nets
shorter than 500 um, and about the extracted value only on longer ones.
Its capacitance is 13 % high at the median. Ratios below are estimate over
extraction, as medians.

.. table:: Set platform by routed length, xeng_part / xeng_top

   =========  =============  ===========  ===========  ===========
   Length um  Nets           C            R            Elmore
   =========  =============  ===========  ===========  ===========
   <20        12,685/11,082  1.157/1.174  0.288/0.303  0.317/0.325
   20-100     15,658/8,028   1.155/1.128  0.504/0.497  0.614/0.610
   100-500    3,412/2,955    0.972/1.011  0.619/0.655  0.745/0.820
   500-2000   431/735        0.874/1.015  0.961/0.949  1.032/1.231
   >2000      0/4            -/0.983      -/1.241      -/1.367
   =========  =============  ===========  ===========  ===========

3.3 Candidate sets
------------------

Each set is scored below by its median ratio and by the median of
``|ln(estimate / extraction)|`` over all compared nets (err). An err of
0.13 is a typical error of 14 %.

.. table:: Candidate sets, xeng_part / xeng_top

   =================  ===========  ===========  ===========  ===========  ===========  ===========
   Set                C median     C err        R median     R err        Elmore med   Elmore err
   =================  ===========  ===========  ===========  ===========  ===========  ===========
   platform           1.135/1.128  0.179/0.186  0.444/0.438  0.826/0.830  0.508/0.506  0.720/0.713
   platform_kit_vias  1.135/1.128  0.179/0.186  1.400/1.412  0.338/0.348  1.510/1.536  0.415/0.434
   kit_sheet          1.135/1.128  0.179/0.186  1.119/1.091  0.132/0.128  1.186/1.190  0.213/0.215
   kit_lef            0.616/0.619  0.485/0.481  1.119/1.091  0.132/0.128  1.009/1.014  0.157/0.151
   extraction_fit     1.135/1.128  0.179/0.186  1.099/1.057  0.123/0.122  1.161/1.166  0.202/0.203
   extraction_fit_rc  0.939/1.084  0.139/0.154  1.099/1.057  0.123/0.122  1.110/1.163  0.176/0.197
   =================  ===========  ===========  ===========  ===========  ===========  ===========

``platform_kit_vias`` is 40 % high at the median, which shows the vias
counted twice. On resistance ``extraction_fit`` fits best and
``kit_sheet`` next, within 0.01 of err. The remaining excess of about 10 %
comes from the global route, whose lengths add a gcell to each wire and
whose via count exceeds the routed one on short nets. The fitted
capacitances differ between the levels by 35 % on Metal2 and Metal4, so
they depend on the layout. The LEF's capacitance leaves out coupling and
is 38 % low. ``kit_lef`` scores best on the delay figure only because its
low capacitance offsets the resistance that the global route adds.

3.4 Routed over estimated load and delay
----------------------------------------

The routed over estimated figures below take the platform's capacitance,
which ``kit_sheet`` keeps. "With pins" adds the sinks' input pins, and the
rows over 20 fF are counted as in run margins-01.

.. table:: Routed over estimated figures, xeng_part / xeng_top

   ========================  =========  ==========  ===========  ===========  ===========
   Figure                    Set        Nets        Median       p90          p99
   ========================  =========  ==========  ===========  ===========  ===========
   wire and pin C, >20 fF    any        8297/6408   0.972/0.977  1.210/1.220  1.727/1.694
   wire and pin C, all nets  any        all         0.963/0.965  1.079/1.087  1.471/1.481
   Elmore delay              platform   all         1.969/1.977  4.215/4.472  7.152/7.253
   Elmore delay              kit_sheet  all         0.843/0.840  1.079/1.069  1.751/1.714
   ========================  =========  ==========  ===========  ===========  ===========

With the platform's set, the routed wire delay of the median net is twice
its estimate.

4. Conclusion
=============

The platform's estimates do not fit the extraction with the kit's via
resistance. They give 0.44 of the extracted resistance and 0.51 of the
delay figure at the median, and adding the kit's vias to them overshoots
by 40 %. The estimates' wire and via resistance are therefore changed
together, from one source, the technology LEF (set ``kit_sheet``): sheet
resistance over minimum width on every routing layer (0.844 ohm/um on
Metal1, 0.515 on Metal2 to Metal5, 0.0128 on TopMetal1) and the cut
resistance of 20, 4 and 2.2 ohm. It errs by 0.13 on resistance at both
levels, against 0.12 for the fit, which depends on the layout, and
against 0.83 for the platform's values. It is about 10 % pessimistic on
resistance and 19 % on the delay figure. The platform's capacitance,
which is 13 % high at the median, is kept, as is its per-length pair of
``set_wire_rc`` for placement, which this run did not compare.
``flow/common/wire_rc.tcl`` applies the set in every stage.

5. Repair margins
=================

Both levels repair with ``CAP_MARGIN`` and ``SLEW_MARGIN`` of 20 %. A net
repaired to a share 1 - m of its limit ends within 90 % of it at the slow
corner if its routed growth g times the corner's scaling of 1.12 stays
below 0.9 / (1 - m), which asks m >= 1 - 0.9 / (1.12 g). Run margins-01
set 20 % against the median growth.

Capacitance estimates are unchanged, so their growth is that of
section 3.4. The median of 0.972/0.977 on nets above 20 fF asks 17.3 % and
17.8 %, which 20 % covers. The 90th percentile (1.21/1.22) would ask 34 %,
and the tail is left to the sign-off's electrical report, as in
margins-01. The wire's share of a slew grows with the delay figure. With
the platform's set its median of 1.97 asked 59 %, which the old 20 % never
covered. With ``kit_sheet`` the median of 0.84 asks 4 % and the 90th
percentile of 1.07 asks 25 %. Both margins stay at 20 %, and the release
run's electrical report gives the result.

6. Not checked
==============

The candidate sets were scored on one layout per level, and the change was
then run through the flow in the release 1.2 builds, whose figures are in
their own records. Clock nets were not compared, and the placement
estimates of ``set_wire_rc`` were not compared. The delay figure is an
Elmore bound on a spanning tree of the resistors, with pin loads from the
slow Liberty and no load on output ports.
