# ============================================================================
# views.tcl  Top abstract or timing view of the final layout
# ============================================================================

# One view a session: VIEW is lef, slow, typical or fast. With several
# corners loaded, the fast view would get the slow clock-to-output and hide
# hold at the next level.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set design   rat_top
set view     [setting VIEW          slow]
set database [setting VIEW_DATABASE $build_dir/final.odb]
set out_dir  [setting VIEW_OUT      $build_dir]
set work_dir [setting VIEW_WORK     $build_dir]
file mkdir $out_dir $work_dir

if {![file isfile $database]} {
    error "views: no $database"
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_lef

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    puts "views: $design.lef from $database"
    exit
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

if {![dict exists {slow SS typical TT fast FF} $view]} {
    error "views: VIEW is lef, slow, typical or fast, not $view"
}
set corner [dict get {slow SS typical TT fast FF} $view]
set slice_lib [setting SLICE_LIB_[string toupper $view] \
    [file join [file dirname $slice_lib_slow] rat_slice_$view.lib]]

set libs {}
foreach flavour $flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]
}
lappend libs $slice_lib
foreach lib $libs {
    read_liberty $lib
}
read_db $database

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# The model would count an input's driving cell into every arc from that
# input, clk included, so the view is written from a copy of the functional
# constraints that leaves set_driving_cell out. Files that the constraints
# source from constraints/ are copied in line, so that their drivers go too.
set dropped_drivers 0

proc copy_without_drivers {path} {
    global dropped_drivers
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set continued 0
    foreach line $lines {
        if {$continued} {
            set continued [string match {*\\} $line]
            continue
        }
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            incr dropped_drivers
            set continued [string match {*\\} $line]
            continue
        }
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            lappend kept {*}[copy_without_drivers $inner]
            continue
        }
        lappend kept $line
    }
    return $kept
}

set views_sdc $work_dir/$design.views.sdc
set text [join [copy_without_drivers $sdc_func] "\n"]
if {[regexp {set_driving_cell} $text]} {
    error "views: $views_sdc would still set a driving cell"
}
set file [open $views_sdc w]
puts $file $text
close $file
puts "views: $dropped_drivers driving cells left out of $views_sdc"

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The parasitics are those handed off beside the view, when make names
# them. They are read ahead of the constraints, so that the register nearest
# the mean clock arrival is chosen on the same delays as in sign-off.
set spef [setting VIEW_SPEF $work_dir/$design.spef]
if {![file isfile $spef]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$view -cell_name $design \
    $out_dir/${design}_$view.lib
puts "views: ${design}_$view.lib from $database, $spef and $slice_lib"
