# ----------------------------------------------------------------------
# pins.tcl
# Port sides and ranges along the data flow
# ----------------------------------------------------------------------

source $::env(TOP_FLOORPLAN_TCL)

proc constrain_pins {range patterns} {
    lassign $range edge begin end
    set ports [get_ports $patterns]
    set_io_pin_constraint -region $edge:$begin-$end -pin_names $ports
}

# Ingress on the west edge, from the top of the tracker macros up the
# north part of the column, where the ingress sits. Pins in front of a
# macro would have to be routed over it.
constrain_pins [dict get $floorplan_pins ingress] {in_*}

# The core clock and reset enter at the channel mouth, where the ingress
# and the clock pins of u_part0 and u_part2 meet, so the clock
# trunk runs east along the channel to the other partitions and the merger.
constrain_pins [dict get $floorplan_pins clock] {clk rst_n}

# Output on the east edge, beside the merger
constrain_pins [dict get $floorplan_pins output] {out_*}

# AXI4-Lite and scan on the north edge, over the west column. The AXI clock
# and reset stay with their interface, since only the register file uses them.
constrain_pins [dict get $floorplan_pins control] {s_axi_* scan_* test_mode}
