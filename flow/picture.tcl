# ----------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed or routed DEF
# ----------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells, so they are left out
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
