# ----------------------------------------------------------------------
# regions.tcl
# Process monitor keep-out and the merger region
# ----------------------------------------------------------------------

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

# The process monitor owns Metal1 to Metal5 here, so the top grid may only
# cross it on the two top metals.
create_blockage -region $floorplan_keepout
set keepout {}
foreach value $floorplan_keepout {
    lappend keepout [expr {round($value * $dbu)}]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# ----------------------------------------------------------------------
# Channel and row gaps
# ----------------------------------------------------------------------

# The channel carries the partition hops, the autocorrelation path and the
# clock trunk on its few horizontal tracks, so global placement holds the
# cells east of its mouth to a low density and the logic stays in the
# west column. The cap is lifted again once global placement has ended.
create_blockage -region $floorplan_channel -max_density 30

# The gaps between the partitions of a row lead nowhere, and cells drawn
# into them pull wires across the rows.
foreach gap $floorplan_gaps {
    create_blockage -region $gap
}

# ----------------------------------------------------------------------
# Merger region
# ----------------------------------------------------------------------

# Synthesis names only the registers after their module. The logic between
# registers is grouped into clusters joined by signal nets, and a cluster
# joins the merger when every register it touches is the merger's.
proc cluster_root {name} {
    global cluster_parent
    while {[dict get $cluster_parent $name] ne $name} {
        set name [dict get $cluster_parent $name]
    }
    return $name
}

set ::cluster_parent {}
set module {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> prefix]} {
        dict set module $name $prefix
    } else {
        dict set ::cluster_parent $name $name
    }
}

# Clusters of unnamed logic. Clock, reset and scan enable nets reach every
# module and would join all clusters into one, so wide nets are passed over.
set neighbours {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
    }
    set logic {}
    set named {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $::cluster_parent $name]} {
            lappend logic $name
        } elseif {[dict exists $module $name]} {
            lappend named [dict get $module $name]
        }
    }
    if {[llength $logic] == 0} {
        continue
    }
    set root [cluster_root [lindex $logic 0]]
    foreach name [lrange $logic 1 end] {
        set other [cluster_root $name]
        if {$other ne $root} {
            dict set ::cluster_parent $other $root
        }
    }
    foreach prefix $named {
        dict lappend neighbours $root $prefix
    }
}

# Neighbours gathered on an early root belong to the final root
set cluster_modules {}
dict for {root prefixes} $neighbours {
    dict lappend cluster_modules [cluster_root $root] {*}$prefixes
}

set members {}
dict for {name prefix} $module {
    if {$prefix eq "u_merger"} {
        lappend members $name
    }
}
set registers [llength $members]
dict for {name unused} $::cluster_parent {
    set root [cluster_root $name]
    if {[dict exists $cluster_modules $root] && [lsort -unique [dict get $cluster_modules $root]] eq "u_merger"} {
        lappend members $name
    }
}

set region [odb::dbRegion_create $block merger]
$region setRegionType INCLUSIVE
set box {}
foreach value $floorplan_merger {
    lappend box [expr {round($value * $dbu)}]
}
odb::dbBox_create $region {*}$box
set group [odb::dbGroup_create $region merger]
foreach name $members {
    $group addInst [$block findInst $name]
}
utl::info FLW 915 "Merger region holds [llength $members] cells, $registers of them named."
