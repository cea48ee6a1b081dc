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
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core -layer TopMetal2 -width 6.00 -pitch 75.60 -offset 20.00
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
