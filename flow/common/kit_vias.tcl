# ----------------------------------------------------------------------
# kit_vias.tcl
# Via resistance of the technology LEF for extraction
# ----------------------------------------------------------------------

# The extractor takes each cut layer's resistance from the database, where
# the platform's RC script leaves a tenth of the technology LEF's value,
# so every session that extracts sources this file first.
source [file join [file dirname [info script]] kit_rc.tcl]

set tech [ord::get_db_tech]
set used {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
        lassign [dict get $kit_rc [$layer getName]] kind ohms
        $layer setResistance $ohms
        lappend used "[$layer getName] [format %g [$layer getResistance]]"
    }
}
puts "extraction via resistance (ohm a cut, technology LEF): [join $used {, }]"
