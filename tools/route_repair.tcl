# ----------------------------------------------------------------------
# route_repair.tcl
# Timing and limit repair on the routed top
# ----------------------------------------------------------------------

# Long nets that the router takes round the crowded tracker column can
# end far over their estimate, and setup then fails on the routed top.
# The routed design is repaired on its own extraction, with the kit's via
# resistance, and routed again; a round that makes timing worse is undone.
source [file join [file dirname [info script]] .. flow common kit_vias.tcl]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set margins [list -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN) -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN)]

repair_routed_timing -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules] -design_args $margins

# The rounds above mend only pins over their bare limits, and a detour
# can leave a net just under one, which the slow corner's capacitance
# then takes past 90 % of it. Limits are repaired once more with the
# margins, and the nets that change are routed again.
extract_parasitics -for_timing -ext_model_file $rules
global_route -start_incremental
repair_design {*}$margins
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
