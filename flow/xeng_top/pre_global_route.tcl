# ----------------------------------------------------------------------
# pre_global_route.tcl
# Routing capacity and partition antenna diodes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] routing_capacity.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
