# ----------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed or routed DEF
# ----------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1600 $::env(PICTURE_PNG)
