# ----------------------------------------------------------------------
# rows.tcl
# Rows cut around macros and the keep-out
# ----------------------------------------------------------------------

source $::env(TOP_FLOORPLAN_TCL)

cut_rows -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo

# Rows under the keep-out would carry Metal1 rails into it, so every row
# that reaches it is cut back to its west edge, less the halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan_keepout keepout_x0 keepout_y0
set keepout_x0 [expr {round(($keepout_x0 - $floorplan_halo) * $dbu)}]
set keepout_y0 [expr {round(($keepout_y0 - $floorplan_halo) * $dbu)}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set sites [expr {($keepout_x0 - $x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites $spacing
    }
}
