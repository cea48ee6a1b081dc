# ----------------------------------------------------------------------
# global_place_done.tcl
# Channel opened for repair, then scan chains, port buffers and spares
# ----------------------------------------------------------------------

# The density cap on the channel only steers global placement. Detailed
# placement treats it as a full blockage and would push every repair
# buffer of a partition hop out of the channel, so it is removed here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare gates, outside the chains
source [file join [file dirname [info script]] .. common spare_cells.tcl]
