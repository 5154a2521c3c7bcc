# ============================================================================
# image.tcl  Picture of a top-level layout from its DEF
# ============================================================================

# openroad -exit image.tcl, with TOP_DEF naming the layout and TOP_IMAGE the
# picture to write
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_lef
read_def [setting TOP_DEF $build_dir/place.def]

save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [setting TOP_IMAGE $build_dir/place.png]
