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
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
