# ----------------------------------------------------------------------
# pdn.tcl
# Top power grid over partitions and tracker SRAMs
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# TopMetal2 carries the supply across the whole die. Rows end at the
# keep-out, so only the two top metals cross it.
# The TopMetal2 straps alternate VDD and VSS every half pitch. One of them
# must lie wholly inside the channel between the partition rows: where
# the channel falls between two straps, the grid generator repairs it with
# narrower straps beside the regular ones, which break TM2.bR (4.56 um of
# 5.0 um at the eight-cell top). The offset then moves by a quarter pitch.
source $::env(TOP_FLOORPLAN_TCL)
lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
lassign $floorplan_channel channel_x0 channel_y0 channel_x1 channel_y1
set strap_width  6.00
set strap_pitch  75.60
set strap_offset 20.00

proc strap_in_channel {offset core_y0 channel_y0 channel_y1 width pitch} {
    set step [expr {$pitch / 2}]
    set low [expr {$channel_y0 + $width / 2 + 1.0}]
    set high [expr {$channel_y1 - $width / 2 - 1.0}]
    set k [expr {int(ceil(($low - $core_y0 - $offset) / $step))}]
    expr {$core_y0 + $offset + $k * $step <= $high}
}

if {![strap_in_channel $strap_offset $core_y0 $channel_y0 $channel_y1 $strap_width $strap_pitch]} {
    set strap_offset [expr {$strap_offset + $strap_pitch / 4}]
}
utl::info FLW 927 "TopMetal2 straps from offset $strap_offset um"

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# Tracker SRAMs
# ----------------------------------------------------------------------

# The macros' supply pins are upright Metal4 stripes, two sets of them only
# 47 um tall at the pin edge, so the Metal5 straps repeat every 20 um.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 4.00 -spacing 8.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# Each partition brings its own grid up to TopMetal1 straps, which the top
# only joins from TopMetal2.
define_pdn_grid -name partition -macro -cells {xeng_part}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

# The pins are drawn on the built straps, so the grid is built here. The
# flow runs pdngen again after this file, and the grid of existing wires
# defined last makes that run leave the straps and their pins as they are.
pdngen
source [file join [file dirname [info script]] supply_pins.tcl]
pdngen -reset
define_pdn_grid -existing
