# ============================================================================
# views.tcl  Slice abstract or timing view of one stage
# ============================================================================

# One view a session: VIEW is lef, slow, typical or fast. With several
# corners loaded, every timing view would get the slow clock-to-output.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set view  [setting VIEW slow]
set stage [setting STAGE place]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
    read_db $build_dir/$stage.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

} else {
    set corner [dict get {slow SS typical TT fast FF} $view]
    foreach lib [concat [cell_libs $corner] $sram_libs] {
        read_liberty $lib
    }
    read_db $build_dir/$stage.odb

    # The views take no driving cell, whose delay the model would count into
    # every arc.
    set timing_views 1
    if {$stage eq "place"} {
        read_sdc $sdc_func
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    } else {
        set ::clock_tree_built 1
        read_sdc $sdc_func
        set_propagated_clock [all_clocks]
        source $platform_dir/setRC.tcl
        extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    }

    write_timing_model -library_name ${design}_$view -cell_name $design \
        $build_dir/${design}_$view.lib
}
