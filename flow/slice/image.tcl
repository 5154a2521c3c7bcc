# ============================================================================
# image.tcl  Picture of the slice layout from its DEF
# ============================================================================

# openroad -exit image.tcl, with STAGE naming the layout
source [file join [file dirname [info script]] settings.tcl]

set stage [setting STAGE place]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage.def

save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/$stage.png
