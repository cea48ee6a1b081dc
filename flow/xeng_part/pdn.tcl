# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of the partition, pins on TopMetal1
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The SRAM array supply is tied to the core supply
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The TopMetal1 straps are the partition's supply pins, and the top
# reaches them from TopMetal2 where they cross.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -pitch 100.32 -offset 20.0 -spacing 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, so horizontal Metal5
# straps cross them and carry the supply up to TopMetal1.
define_pdn_grid -name srams -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
add_pdn_stripe -grid srams -layer Metal5 -width 4.0 -pitch 40.0 -offset 10.0 -spacing 16.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
