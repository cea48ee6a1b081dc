# ----------------------------------------------------------------------
# scan_swap.tcl
# Every flop swapped for its muxed-D scan twin
# ----------------------------------------------------------------------

# The twins keep each flop's name, so equivalence pairs them by name.
# SCD loops back to the flop's own Q until the chains are stitched, which
# holds every flop in shift and adds no net or cell.
set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        continue
    }

    # Nets by pin
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
    }

    # Twin in its place
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

utl::info FLW 902 "swapped $swapped flops for scan flops"
