# ----------------------------------------------------------------------
# parasitics.tcl
# Extraction of a routed DEF, one SPEF a corner
# ----------------------------------------------------------------------

# The DEF is read with the LEF files, as sign-off reads it, so that the
# files of both carry the same nets and names.
foreach lef $::env(PARASITICS_LEFS) {
    read_lef $lef
}
read_def $::env(PARASITICS_DEF)

source [file join [file dirname [info script]] kit_vias.tcl]

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

set out $::env(PARASITICS_OUT)
file mkdir $out
set nominal [file join $out nominal.spef]
write_spef $nominal

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# The kit's rules hold one model of the stack. Each corner's file scales
# the wire capacitance in its unit line, as the sign-off's files do, and
# keeps the resistance.
set channel [open $nominal]
set text [read $channel]
close $channel
set unit_line "\n*C_UNIT 1 PF\n"
set unit [string first $unit_line $text]
if {$unit < 0 || [string first $unit_line $text [expr {$unit + 1}]] >= 0} {
    utl::error FLW 923 "$nominal: no single unit line *C_UNIT 1 PF"
}
foreach entry $::env(PARASITICS_CORNERS) {
    lassign [split $entry :] corner scale
    set scaled [string replace $text $unit [expr {$unit + [string length $unit_line] - 1}] "\n*C_UNIT $scale PF\n"]
    set channel [open [file join $out $corner.spef] w]
    puts -nonewline $channel $scaled
    close $channel
    puts "parasitics $corner: wire capacitance x $scale, [file join $out $corner.spef]"
}
file delete $nominal
