.. ======================================================================
.. flow-signoff-01.rst
.. Flow's final report against the sign-off
.. ======================================================================

================================================
Run flow-signoff-01: final report and sign-off
================================================

1. Purpose
==========

The flow's final report and the sign-off differed at the top by 0.41 to
0.49 ns of setup slack in release 1.1 (runs top-07 and window-01). With
the kit's via resistance and the corner's parasitics now in the flow's
final report, this run sets the worst setup and hold slack of each level,
mode and corner beside the sign-off's, with the path of each, and names
the cause of any difference above 2 % of the period (0.192 ns).

2. Method
=========

The layouts are those of release 1.2 (commit ``284b636``). The flow's
final report has two parts. ``final_timing.rpt`` times the flow's own
constraints of the final stage, with ``scan_en`` and ``test_mode`` free
and both corners in one session. ``final_modes.rpt`` times each mode's
constraints as the sign-off reads them (``SIGNOFF_MODE`` set, the built
trees, propagated clocks), one session a mode and corner, with that
corner's libraries and SPEF. Both read the level's own SPEF files, which
equal the sign-off's (run parasitics-01). The sign-off figures are the
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of the
whole sign-off runs of signoff-03, and its path is the worst path of
``timing/MODE/CORNER/setup.rpt`` or ``hold.rpt`` in the command's out
folder.

3. Results
==========

Each mode and corner of ``final_modes.rpt`` ends on the same path as the
sign-off, as listed below in ns. The largest difference is 61 ps.

.. table:: Final report of each mode against the sign-off

   =========  =====  ======  =====  ======  ========  ======  ===========================================================
   Level      Mode   Corner  Check  Flow    Sign-off  ps      Path (start, end)
   =========  =====  ======  =====  ======  ========  ======  ===========================================================
   xeng_part  func   slow    setup  +1.098  +1.100    -2      ``g_bank[0].u_bank.u_sram.u_macro``, ``g_bank[0].u_bank.rd_q[0]``
   xeng_part  func   slow    hold   +0.186  +0.186    0       ``g_bank[1].u_bank.res_q[20]``, ``g_bank[1].u_bank.u_sram.u_macro``
   xeng_part  func   fast    setup  +2.815  +2.876    -61     ``smp_out_data[31]`` register, output ``smp_out_data[31]``
   xeng_part  func   fast    hold   +0.046  +0.047    -1      ``u_operands.rd_chan[3]``, ``u_operands.g_buffer[1].u_sram.u_macro``
   xeng_part  shift  slow    setup  +3.941  +3.943    -2      ``rst_n``, ``u_export.u_out_skid.out_valid``
   xeng_part  shift  slow    hold   +0.186  +0.186    0       as in func
   xeng_part  shift  fast    setup  +7.428  +7.428    0       ``rst_n``, ``u_export.u_out_skid.out_valid``
   xeng_part  shift  fast    hold   +0.046  +0.047    -1      as in func
   xeng_top   func   slow    setup  +0.819  +0.820    -1      ``u_ingress.track_shift[2]``, ``u_tracker.s3_power_low[31]``
   xeng_top   func   slow    hold   +0.231  +0.231    0       ``u_tracker.s3_auto_high[9]``, ``u_tracker.u_auto_high.u_macro``
   xeng_top   func   fast    setup  +3.549  +3.543    +5      ``out_ready``, ``u_merger.u_out_fifo.empty``
   xeng_top   func   fast    hold   +0.077  +0.077    0       ``u_tracker.s3_power_low[31]``, ``u_tracker.u_power_low.u_macro``
   xeng_top   shift  slow    setup  +3.505  +3.501    +4      ``rst_n``, ``u_auto_link.fwd_valid[2]``
   xeng_top   shift  slow    hold   +0.231  +0.231    0       as in func
   xeng_top   shift  fast    setup  +6.940  +6.939    0       ``rst_n``, ``u_auto_link.fwd_valid[2]``
   xeng_top   shift  fast    hold   +0.077  +0.077    0       as in func
   =========  =====  ======  =====  ======  ========  ======  ===========================================================

The 61 ps of the partition's setup at the fast corner lie on a path to an
output port, whose delay counts from a reference register. The two
sessions take that register at different arrivals, within the 70 ps
between its early and late arrival, as the hand-off read-back also
reports.

The flow's own constraints give the figures below. The partition's lie
within 26 ps of the sign-off. The top's setup differs by 0.378 ns, more
than 2 % of the period.

.. table:: Final report on the flow's constraints against the sign-off

   =========  ======  =========================  =========================  ========================
   Level      Check   Flow (slow, fast)          Sign-off, func             Worst path of the flow
   =========  ======  =========================  =========================  ========================
   xeng_part  setup   +1.074, +2.824             +1.100, +2.876             as in func
   xeng_part  hold    +0.186, +0.046             +0.186, +0.047             as in func
   xeng_top   setup   +0.442 (both corners)      +0.820                     to output ``scan_out[1]``
   xeng_top   hold    +0.077 (both corners)      +0.077                     as in func
   =========  ======  =========================  =========================  ========================

4. Cause
========

The top's difference lies in the constraints as read. The flow leaves
``scan_en`` and ``test_mode`` free, so that the shift paths get hold
repair during layout, and its final report therefore times the scan
outputs and the partitions' ``scan_en`` pins with the functional
budgets. Sign-off's ``func`` mode holds both controls at 0, and its
``shift`` mode times them at the 40 ns shift clock, where they have
several nanoseconds to spare. On the constraints of each mode the flow's
report agrees with the sign-off within 61 ps. In release 1.1 the worst
path of the flow's final report was also a scan path
(``u_part1/scan_en``, +0.478 ns), and that report took the layout
program's own extraction with a tenth of the kit's via resistance. Those
two causes were not separated on the release 1.1 layout.

5. Not checked
==============

The typical corner was not set beside the sign-off's, since the flow's
reports time only the slow and fast corners.
