# ----------------------------------------------------------------------
# abstract.tcl
# Timing view of one corner and the LEF abstract
# ----------------------------------------------------------------------

# Only one corner is loaded per session. With several, every view takes
# the slow corner's clock to output, which hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(PART_BUILD)/final.odb

# The constraints lack set_driving_cell, which the timing model would
# otherwise count into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# The corner's own extraction, as sign-off times the partition
read_spef $::env(ABSTRACT_SPEF)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xeng_part_$corner -cell_name xeng_part \
    $::env(PART_BUILD)/xeng_part_$corner.lib

if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(PART_BUILD)/xeng_part.lef
}
