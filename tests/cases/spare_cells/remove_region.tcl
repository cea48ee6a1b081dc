# ----------------------------------------------------------------------
# remove_region.tcl
# Bad input: the spares of one region taken out
# ----------------------------------------------------------------------

# Deliberate test fault. Every spare and tie of the region named in
# SPARE_REMOVED, and each tie net left without a pin, is removed from a
# copy of the final database, so the spare cell report must fail on the
# DEF written from it.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set prefix spare_$::env(SPARE_REMOVED)_

set removed 0
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match $prefix* [$net getName]] && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
if {$removed == 0} {
    utl::error FLW 934 "no instance matches $prefix*"
}
utl::info FLW 935 "removed $removed cells of $prefix*"
write_def $::env(SPARE_BAD_DEF)
