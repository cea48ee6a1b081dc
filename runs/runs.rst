.. ======================================================================
.. runs.rst
.. Table of flow runs of both levels
.. ======================================================================

=================
Agate-XENG runs
=================

1. Runs
=======

Each run that decided something is listed below, with a record of its
own in this folder. Slacks are in ns, setup at the slow corner and hold at
the fast corner. Runs that stop at placement are timed with ideal clocks.
Routed runs are timed by the sign-off command on extracted parasitics,
over both modes. Area is the standard-cell and macro area in um2, without
fill. Overflow is the final overflow of global placement for placed runs
and of global routing for routed runs.

.. table:: Runs

   ===============  ==========  ==========  ====================  ======  ======  ======  ========  =========  =========  ==============================================================
   Run              Date        Level       Stage reached         WNS     TNS     Hold    Overflow  DRC count  Area       Note
   ===============  ==========  ==========  ====================  ======  ======  ======  ========  =========  =========  ==============================================================
   part-01          2026-12-22  xeng_part   detailed placement    +0.842  0.000   +0.055  0.098     not run    1,045,893  stand-in RTL, area at global placement
   part-02          2026-12-22  xeng_part   detailed placement    +0.912  0.000   +0.049  0.099     not run    1,429,564  first RTL, outline 2178.72 x 1292.76 um
   part-03          2026-12-22  xeng_part   GDS and abstracts     +1.127  0.000   +0.062  0         0          1,466,902  scan, tree, route; two ports unbuffered
   part-04          2026-12-22  xeng_part   GDS and abstracts     +1.011  0.000   +0.066  0         0          1,468,332  kept port buffers, whole sign-off
   four-state-01    2026-12-23  both        four-state run        -       -       -       -         -          -          no unknown output after reset, RTL and netlist
   stream-01        2026-12-23  both        kit comparison        -       -       -       -         -          -          45,696 words identical over 14 runs
   part-signoff-01  2026-12-23  xeng_part   whole sign-off        +1.011  0.000   +0.066  0         0          1,468,332  FAIL: gate-level bench at reset, first record
   part-signoff-02  2026-12-23  xeng_part   whole sign-off        +1.011  0.000   +0.066  0         0          1,468,332  SIGNOFF PASS on the part-04 layout
   top-01           2026-12-22  xeng_top    detailed placement    +0.880  0.000   +0.061  -         not run    1,007,000  stand-in partition of the planned outline
   top-02           2026-12-22  xeng_top    detailed placement    -0.222  -0.262  +0.048  0.098     not run    1,015,054  interim partition abstract, test_mode free
   top-03           2026-12-22  xeng_top    detailed placement    +0.937  0.000   +0.055  0.098     not run    1,015,000  test_mode held at 0, fixed requantizer
   top-04           2026-12-23  xeng_top    GDS, sign-off         +0.743  0.000   +0.065  0         0          1,040,600  partition views, die +76.8 um, scan
   top-signoff-01   2026-12-23  xeng_top    whole sign-off        +0.743  0.000   +0.065  0         8,217      1,040,600  FAIL: TopMetal2 spacing (25), SRAM pins off grid (8,192 shown)
   top-05           2026-12-23  xeng_top    GDS                   +0.053  0.000   +0.048  0         0          1,050,000  signals to TopMetal1, 10 % cap margin
   flat-01          2026-12-23  both        flat timing           +0.740  0.000   +0.065  -         -          -          shift reset bound +0.057 ns
   top-signoff-02   2026-12-23  xeng_top    whole sign-off        +0.053  0.000   +0.048  0         0          1,050,000  SIGNOFF PASS on the top-05 layout
   part-05          2026-12-23  xeng_part   GDS and abstracts     +1.001  0.000   +0.081  0         0          1,468,332  rebuild identical to part-04 (flow slacks)
   ir-01            2026-12-23  xeng_top    IR check              -       -       -       -         -          -          top-05 fed at edge pins: 0.27 % VDD
   current-01       2026-12-23  both        current density       -       -       -       -         -          -          worst 0.160 partition, 0.409 top of the limit
   current-02       2026-12-23  both        current density       -       -       -       -         -          -          macro pins at real width: 0.258, 0.160
   top-scan-01      2026-12-23  xeng_top    scan shift            -       -       -       -         -          -          4 chains of 9,004 to 9,010, none wrong
   top-06           2026-12-23  xeng_top    GDS                   +0.527  0.000   +0.046  964       0          -          outline 5169.12 x 2646.00 um, util 52.8 %
   top-signoff-03   2026-12-23  xeng_top    whole sign-off        +0.457  0.000   +0.036  964       not run    -          FAIL: one cap item, stale views; in top-06, section 4
   top-07           2026-12-23  xeng_top    GDS                   +0.389  0.000   +0.085  1,282     0          1,047,430  15 % cap margin in repair; flow slacks, scan_en free
   mutants-01       2026-12-23  xeng_top    mutant survivors      -       -       -       -         -          -          5 survivors traced, none can differ
   handoff-dev      2026-12-23  both        hand-off views        -       -       -       -         -          -          views of top-05 read back, 3 bad inputs fail
   signoff-01       2026-12-23  xeng_part   clean make signoff    +1.011  0.000   +0.066  0         0          1,468,332  SIGNOFF PASS on the part-05 layout
   signoff-01       2026-12-23  xeng_top    clean make signoff    +0.880  0.000   +0.072  1,282     0          1,047,430  SIGNOFF PASS on top-07, util 53.1 %; hand-off pin check failed
   flat-02          2026-12-23  both        flat timing           +0.879  0.000   +0.066  -         -          -          signoff-01 databases, shift +1.380
   mutants-02       2026-12-23  xeng_part   mutant survivors      -       -       -       -         -          -          new run export_hold kills 105; 95, 102 open
   drc-extra-01     2026-12-23  xeng_top    DRC, extra rules      -       -       -       -         0          -          merged top of signoff-01, 862 rules
   release-01       2026-12-23  xeng_part   release make signoff  +1.011  0.000   +0.066  0         0          1,468,332  SIGNOFF PASS, release bars, commit 11c6432
   release-01       2026-12-23  xeng_top    release make signoff  +0.880  0.000   +0.072  1,282     0          1,047,430  SIGNOFF PASS, release bars, 20 of 20 steps
   release-02       2026-12-23  xeng_part   release make signoff  +1.011  0.000   +0.066  0         0          1,468,332  SIGNOFF PASS, release bars, commit c99cf22
   release-02       2026-12-23  xeng_top    release make signoff  +0.880  0.000   +0.072  1,282     0          1,047,430  SIGNOFF PASS, bench with export_overlap
   antenna-01       2026-12-23  xeng_top    strict antenna deck   -       -       -       -         0          -          merged top of release-02: 0 gates over 220
   mutants-03       2026-12-23  xeng_part   long bench run        -       -       -       -         -          -          seq_wrap to seq 129 kills 102; mutant fails at cycle 4,266,173
   release-04       2026-12-23  xeng_part   release make signoff  +1.011  0.000   +0.066  0         0          1,468,332  SIGNOFF PASS, release bars, commit 999614d
   release-04       2026-12-23  xeng_top    release make signoff  +0.880  0.000   +0.072  1,282     0          1,047,430  SIGNOFF PASS, 24 of 24 steps, strict antenna, seq_wrap
   handoff-02       2026-12-23  both        hand-off views        -       -       -       -         0          -          shift views, ports within 5 ps, every pin reached
   spares-01        2026-12-23  xeng_part   whole sign-off        +1.087  0.000   +0.054  0         0          1,474,710  SIGNOFF PASS with 32 spare groups of ten
   spares-01        2026-12-23  xeng_top    sign-off, 10 checks   +0.230  0.000   +0.033  532       0          1,046,900  22 spare groups; tracker path -0.65 ns
   window-01        2026-12-23  xeng_top    timing, window        +0.927  0.000   +0.025  -         not run    -          0.5 ns between clocks; window 0.709 / 0.719 ns fast
   margins-01       2026-12-23  both        electrical, slack     +0.920  0.000   +0.067  358       not run    -          20 % margins; worst cap 60 % top, 61 % partition
   overflow-01      2026-12-23  xeng_top    global route          -       -       -       47        0          -          attempts A to D: 2,149 to 47 on the spare-cell netlist
   signoff-02       2026-12-23  xeng_part   make signoff          +1.055  0.000   +0.067  1         0          1,475,038  SIGNOFF PASS, commit d781ba7, figures recorded
   signoff-02       2026-12-23  xeng_top    make signoff          +0.624  0.000   +0.056  47        0          1,048,790  FAIL: record (old figures), read-back of open outputs
   release-05       2026-12-23  both        release make signoff  +0.624  0.000   +0.056  47        0          -          both SIGNOFF PASS at b83e2e4; stopped, read-back not fixed
   release-06       2026-12-23  xeng_part   release make signoff  +1.055  0.000   +0.067  1         0          1,475,038  SIGNOFF PASS, release bars, commit 96863c0
   release-06       2026-12-23  xeng_top    release make signoff  +0.624  0.000   +0.056  47        0          1,048,790  SIGNOFF PASS, 29 of 29 steps, release 1.1
   estimates-01     2026-12-23  both        estimate comparison   -       -       -       -         -          -          platform R 0.44 of extracted, LEF R 1.12; LEF R taken
   parasitics-01    2026-12-24  both        SPEF comparison       -       -       -       -         -          -          own SPEF equal to sign-off's net by net, 3 corners
   signoff-03       2026-12-24  xeng_part   whole sign-off        +1.100  0.000   +0.047  4         0          1,477,695  SIGNOFF PASS, kit vias and LEF estimates, figures recorded
   signoff-03       2026-12-24  xeng_top    whole sign-off        +0.820  0.000   +0.077  36        0          1,055,809  FAIL: record only (old figures); cap fix in routed repair
   flow-signoff-01  2026-12-24  both        final report          -       -       -       -         -          -          each mode within 61 ps of sign-off; flow SDC 0.378 ns at top
   release-07       2026-12-24  xeng_part   release make signoff  +1.100  0.000   +0.047  4         0          1,477,695  SIGNOFF PASS, release bars, commit 4d3db3b
   release-07       2026-12-24  xeng_top    release make signoff  +0.820  0.000   +0.077  36        0          1,055,809  SIGNOFF PASS, 30 of 30 steps, release 1.2
   cells-01         2026-12-24  both        build define          -       -       -       -         -          -          CELLS in stamps and folders; six-cell netlists equal release 1.2
   part8-01         2026-12-24  xeng_part8  GDS and abstracts     +1.079  0.000   +0.067  2         0          1,509,468  eight cells, width kept, 13.0 % growth, 2178.72 x 1341.90 um
   top8-01          2026-12-24  xeng_top8   GDS                   +0.500  0.000   +0.072  302       0          1,053,580  5169.12 x 2744.28 um, util 51.9 %
   signoff8-01      2026-12-24  xeng_part8  whole sign-off        +1.080  0.000   +0.067  2         0          1,509,468  FAIL: goals (old bench), record (no row)
   signoff8-01      2026-12-24  xeng_top8   whole sign-off        +0.500  0.000   +0.094  302       1          1,053,580  FAIL: drc TM2.bR (channel strap), levels, goals, record
   signoff8-02      2026-12-24  xeng_part8  make signoff8         +1.080  0.000   +0.067  2         0          1,509,468  FAIL: record only (3 exception figures not recorded)
   signoff8-02      2026-12-24  xeng_top8   make signoff8         +0.645  0.000   +0.097  231       0          1,050,917  FAIL: levels, record (power); 27 of 30 steps, read-back rule
   signoff8-03      2026-12-24  xeng_part8  whole sign-off        +1.080  0.000   +0.067  2         0          1,509,468  SIGNOFF PASS, 30 checks
   signoff8-03      2026-12-24  xeng_top8   whole sign-off        +0.645  0.000   +0.097  231       0          1,050,917  SIGNOFF PASS, 31 checks; hand-off read-back passes
   overflow8-01     2026-12-24  xeng_top8   whole sign-off        +0.369  0.000   +0.049  79        0          1,051,707  SIGNOFF PASS; channel capacity fix, overflow 231 to 79, all at tracker exit
   spares-02        2026-12-24  xeng_top8   spare reach           -       -       -       -         -          -          junction group; worst wire reach 562 to 279 um
   blocks-01        2026-12-24  both        bench                 -       -       -       -         -          -          consecutive-block case 8.000 cycles a beat at 6 and 8 cells; bench passes at 4 levels
   blocks-02        2026-12-24  both        bench                 -       -       -       -         -          -          worst two-block sequence in the worst-arrangement case, 8.000 at 6 and 8 cells
   release-08       2026-12-24  xeng_part   release make signoff  +1.100  0.000   +0.047  4         0          1,477,695  SIGNOFF PASS, release bars, commit 66ace2b; netlist equal to release 1.2
   release-08       2026-12-24  xeng_top    release make signoff  +0.820  0.000   +0.077  36        0          1,055,809  SIGNOFF PASS, release 1.3, 30 of 30 steps; layout equal to release 1.2
   release-08       2026-12-24  xeng_part8  release signoff8      +1.080  0.000   +0.067  0         0          1,509,468  SIGNOFF PASS, release bars, outline goal met
   release-08       2026-12-24  xeng_top8   release signoff8      +0.369  0.000   +0.049  79        0          1,051,707  SIGNOFF PASS, release 1.3, outline goal met, 30 of 30 steps
   power-01         2026-12-25  both        power breakdown       -       -       -       -         -          -          release 1.3's workload power by group, unit, register and macro port
   power-02         2026-12-25  both        partial sign-off      +1.157  0.000   +0.080  0         0          1,461,900  clock gates and read-data capture; xeng_part 26.68 to 20.93 mW
   power-03         2026-12-25  xeng_part   whole sign-off        +1.157  0.000   +0.080  0         0          1,461,900  SIGNOFF PASS, recorded; 20.93 mW
   power-03         2026-12-25  xeng_top    whole sign-off        +0.270  0.000   +0.088  38        0          1,049,855  29 of 30 checks, levels failed (partition run older); 127.13 mW
   power-03         2026-12-25  xeng_part8  whole sign-off        +1.189  0.000   +0.062  0         0          1,502,129  SIGNOFF PASS, recorded; 23.52 mW
   power-03         2026-12-25  xeng_top8   whole sign-off        +0.413  0.000   +0.070  28        0          1,048,461  29 of 30 checks, levels failed (partition run older); 138.20 mW
   release-09       2026-12-25  xeng_top    release make signoff  +0.654  0.000   +0.082  72        0          1,053,286  first pair: FAIL record only; flat shift -2.372, reset budget added
   release-09       2026-12-25  xeng_part   release make signoff  +1.157  0.000   +0.080  0         0          1,461,900  SIGNOFF PASS, release 1.4, commit 6e063f7; layout as power-03
   release-09       2026-12-25  xeng_top    release make signoff  +0.281  0.000   +0.087  34        0          1,051,713  SIGNOFF PASS, release 1.4, 30 of 30 steps; 127.31 mW
   release-09       2026-12-25  xeng_part8  release signoff8      +1.189  0.000   +0.062  0         0          1,502,129  SIGNOFF PASS, release bars; layout as power-03
   release-09       2026-12-25  xeng_top8   release signoff8      +0.346  0.000   +0.052  16        0          1,053,088  SIGNOFF PASS, release 1.4, 30 of 30 steps; 138.62 mW
   level-01         2026-12-26  both        bench                 -       -       -       -         -          -          full-scale level passes at 6 and 8 cells, fails on fault
   ===============  ==========  ==========  ====================  ======  ======  ======  ========  =========  =========  ==============================================================
