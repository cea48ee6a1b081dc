# ----------------------------------------------------------------------
# report.tcl
# Slack of the final database as the flow's own report reads it
# ----------------------------------------------------------------------

# The flow's written constraints of the final stage, with both corners,
# as its final timing report was made
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(HANDOFF_[string toupper $corner]_SPEF)
}

set figures [open $::env(HANDOFF_FIGURES) w]
foreach corner {slow fast} {
    puts $figures [format "report setup %s %.4f" $corner [worst_slack -max -corner $corner]]
    puts $figures [format "report hold %s %.4f" $corner [worst_slack -min -corner $corner]]
}
close $figures
