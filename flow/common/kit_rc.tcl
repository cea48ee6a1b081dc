# ----------------------------------------------------------------------
# kit_rc.tcl
# Resistance of the kit's layers from the technology LEF
# ----------------------------------------------------------------------

# Returns a dict from layer name to {cut OHMS} or {routing OHMS_PER_SQUARE WIDTH}
proc read_kit_rc {lef} {
    set channel [open $lef]
    set lines [split [read $channel] "\n"]
    close $channel

    set layers {}
    set layer ""
    foreach line $lines {
        set line [string trim $line]
        if {[string match "#*" $line]} {
            continue
        }
        if {[regexp {^LAYER\s+(\S+)$} $line match name]} {
            set layer $name
            set type ""
            set width ""
            set ohms ""
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp {^END\s+(\S+)$} $line match name] && $name eq $layer} {
            if {$type eq "CUT" && $ohms ne ""} {
                dict set layers $layer [list cut $ohms]
            } elseif {$type eq "ROUTING" && $ohms ne "" && $width ne ""} {
                dict set layers $layer [list routing $ohms $width]
            }
            set layer ""
        } elseif {[regexp {^TYPE\s+(\S+)\s*;$} $line match value]} {
            set type $value
        } elseif {[regexp {^WIDTH\s+([0-9.eE+-]+)\s*;$} $line match value]} {
            set width $value
        } elseif {[regexp {^RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;$} $line match value]} {
            set ohms $value
        } elseif {[regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;$} $line match value]} {
            set ohms $value
        }
    }
    if {![llength $layers]} {
        utl::error FLW 920 "no layer resistance in $lef"
    }
    return $layers
}

set kit_tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set kit_rc [read_kit_rc $kit_tech_lef]

# Every cut and routing layer of the database must have its values
foreach layer [[ord::get_db_tech] getLayers] {
    set type [$layer getType]
    if {$type in {CUT ROUTING} && ![dict exists $kit_rc [$layer getName]]} {
        utl::error FLW 921 "[string tolower $type] layer [$layer getName] has no resistance in $kit_tech_lef"
    }
}
