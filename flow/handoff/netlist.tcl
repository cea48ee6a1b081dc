# ----------------------------------------------------------------------
# netlist.tcl
# Netlist of a level's final database
# ----------------------------------------------------------------------

read_db $::env(HANDOFF_DB)

# Fill and decap cells have no signal pins and stay out of the netlist.
# Antenna diodes stay in, since their pins load the nets of the SPEF.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers $::env(HANDOFF_NETLIST)
