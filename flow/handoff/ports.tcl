# ----------------------------------------------------------------------
# ports.tcl
# Worst slack at each port, from a database or a view
# ----------------------------------------------------------------------

# One corner's libraries only. The final database reads the corner's
# handed-off SPEF, as the views were written from it; a view in its
# wrapper needs none.
foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(PORTS_DB)]} {
    read_db $::env(PORTS_DB)
} else {
    read_verilog $::env(PORTS_NETLIST)
    link_design $::env(PORTS_TOP)
}
read_sdc $::env(PORTS_SDC)
if {[info exists ::env(PORTS_DB)]} {
    read_spef $::env(PORTS_SPEF)
}

# ----------------------------------------------------------------------
# Slack by port
# ----------------------------------------------------------------------

proc worst {kind args} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
        lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
        return "none"
    }
    format %.4f [tcl::mathfunc::min {*}$slacks]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc names {objects} {
    lsort -dictionary [lmap object $objects {get_full_name $object}]
}

foreach port [names [all_inputs]] {
    if {$port in $clock_ports} {
        continue
    }
    set object [get_ports $port]
    puts "port $port input setup [worst max -from $object] hold [worst min -from $object]"
}
foreach port [names [all_outputs]] {
    set object [get_ports $port]
    puts "port $port output setup [worst max -to $object] hold [worst min -to $object]"
}
puts "ports done"
