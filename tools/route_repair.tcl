# ----------------------------------------------------------------------
# route_repair.tcl
# Timing repair on the routed top
# ----------------------------------------------------------------------

# Long nets that the router takes round the crowded tracker column can
# end far over their estimate, and setup then fails on the routed top.
# The routed design is repaired on its own extraction, with the kit's via
# resistance, and routed again; a round that makes timing worse is undone.
source [file join [file dirname [info script]] .. flow common kit_vias.tcl]

repair_routed_timing -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
