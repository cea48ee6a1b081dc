# ----------------------------------------------------------------------
# load_stage.tcl
# Database of one flow stage with both corners
# ----------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(PART_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(PART_FAST_LIBS) {
    read_liberty -corner fast $lib
}

read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source [file join [file dirname [info script]] .. common wire_rc.tcl]

# Parasitics of the stage
set parasitics placement
if {[info exists ::env(STAGE_PARASITICS)]} {
    set parasitics $::env(STAGE_PARASITICS)
}
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    extracted {
        set_propagated_clock [all_clocks]
        read_spef -corner slow $::env(STAGE_SPEFS)/slow_1p08V_125C.spef
        read_spef -corner fast $::env(STAGE_SPEFS)/fast_1p32V_m40C.spef
    }
}
