# ============================================================================
# mode_sdc.tcl  Constraints of one level and mode, written resolved
# ============================================================================

# The constraints take their port budgets from the mean clock arrival, which
# a helper of the sign-off command works out in the session. The written
# copy holds the resulting clocks, delays and reference pins, so that it
# reads without that helper.
if {![info exists ::env(SDC_LEVEL)] || $::env(SDC_LEVEL) ni {rat_slice rat_top}} {
    error "mode_sdc: SDC_LEVEL is rat_slice or rat_top"
}
set level $::env(SDC_LEVEL)
source [file join [file dirname [info script]] .. [dict get {rat_slice slice rat_top top} $level] settings.tcl]
set_thread_count $threads

set mode     [setting SDC_MODE     func]
set database [setting SDC_DATABASE $build_dir/final.odb]
set out      [setting SDC_OUT      $build_dir/$level.$mode.sdc]
set sdc      constraints/$level.$mode.sdc
file mkdir [file dirname $out]

foreach path [list $database $sdc] {
    if {![file isfile $path]} {
        error "mode_sdc: no $path"
    }
}

# ----------------------------------------------------------------------------
# Layout and slow libraries
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set libs $slow_libs
if {$level eq "rat_slice"} {
    foreach lef $sram_lefs {
        read_lef $lef
    }
    lappend libs {*}$sram_libs
} else {
    read_lef $slice_lef
    lappend libs $slice_lib_slow
}
foreach lib $libs {
    read_liberty $lib
}
read_db $database

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Parasitics come first, so that the register nearest the mean arrival is
# chosen on the same delays as in sign-off
set spef [setting SDC_SPEF [file rootname $out].spef]
if {![file isfile $spef]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_sdc -digits 4 $out
puts "mode_sdc: $level $mode from $database and $spef"
