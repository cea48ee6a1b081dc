# ----------------------------------------------------------------------
# parasitics.tcl
# Netlist and SPEF of a level's final database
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

# The kit's rules hold one model of the metal stack, so the file of every
# corner carries the same parasitics. The corners differ in their cells.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
foreach spef $::env(HANDOFF_SPEFS) {
    write_spef $spef
}
