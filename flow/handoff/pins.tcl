# ----------------------------------------------------------------------
# pins.tcl
# A level's abstract placed in a new floorplan, pins listed
# ----------------------------------------------------------------------

foreach lef $::env(PINS_LEFS) {
    read_lef $lef
}

# ----------------------------------------------------------------------
# Floorplan with the block
# ----------------------------------------------------------------------

set db [ord::get_db]
set master [$db findMaster $::env(PINS_BLOCK)]
if {$master eq "NULL"} {
    puts "pins: no macro $::env(PINS_BLOCK) in the LEF files"
    exit 1
}

# The block sits in a die with a margin of 100 um on every side
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip pins_frame]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {100 * $dbu}]
$block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
set instance [odb::dbInst_create $block $master u_block]
$instance setOrient R0
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM

# ----------------------------------------------------------------------
# Pins and obstructions in block coordinates
# ----------------------------------------------------------------------

set box [$instance getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

set channel [open $::env(PINS_REPORT) w]
puts $channel "block $::env(PINS_BLOCK) [microns [$box getDX]] [microns [$box getDY]]"
foreach terminal [$master getMTerms] {
    foreach pin [$terminal getMPins] {
        foreach shape [$pin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            puts $channel [format "pin %s %s %s %s %s %s" [$terminal getName] [$layer getName] \
                [microns [expr {[$shape xMin] + $margin}]] [microns [expr {[$shape yMin] + $margin}]] \
                [microns [expr {[$shape xMax] + $margin}]] [microns [expr {[$shape yMax] + $margin}]]]
        }
    }
}
foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    puts $channel [format "obstruction %s %s %s %s %s" [$layer getName] \
        [microns [expr {[$shape xMin] + $margin}]] [microns [expr {[$shape yMin] + $margin}]] \
        [microns [expr {[$shape xMax] + $margin}]] [microns [expr {[$shape yMax] + $margin}]]]
}
puts $channel "origin [microns $x0] [microns $y0]"
close $channel
