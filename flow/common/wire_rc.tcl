# ----------------------------------------------------------------------
# wire_rc.tcl
# Wire and via resistance of the estimates
# ----------------------------------------------------------------------

# The platform's RC script folds part of the via resistance into its wire
# values and gives the vias a tenth of the kit's, so its estimates carry
# under half the extracted resistance (run estimates-01). Wire and via
# resistance are both taken from the technology LEF instead, the wires as
# sheet resistance over minimum width. The platform's capacitance, which
# fits the extraction, and its per-length values for placement stay.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file join [file dirname [info script]] kit_rc.tcl]

set used {}
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    switch [$layer getType] {
        ROUTING {
            lassign [dict get $kit_rc $name] kind per_square width
            set ohms [expr {$per_square / $width}]
            set_layer_rc -layer $name -resistance [expr {$ohms / 1000.0}]
            lappend used "$name [format %.4g $ohms]/um"
        }
        CUT {
            lassign [dict get $kit_rc $name] kind ohms
            if {$name ne "Cont"} {
                set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
                lappend used "$name [format %g $ohms]"
            }
        }
    }
}
puts "estimate resistance (ohm, technology LEF): [join $used {, }]"
