# ============================================================================
# view_paths.tcl  Slack of the slices' output paths, model or flat
# ============================================================================

source [file join [file dirname [info script]] .. slice settings.tcl]

set view          [setting VIEW_TIMING flat]
set corner        [setting FLAT_CORNER slow]
set slice_netlist [setting FLAT_SLICE_NETLIST build/signoff/rat_slice.parasitics/layout/final.v]
set top_netlist   [setting FLAT_TOP_NETLIST   build/signoff/rat_top.parasitics/layout/final.v]
set slice_spef    [setting FLAT_SLICE_SPEF    build/signoff/rat_slice.parasitics/parasitics/SS.spef]
set top_spef      [setting FLAT_TOP_SPEF      build/signoff/rat_top.parasitics/parasitics/SS.spef]
set slice_lib     [setting SLICE_LIB_VIEW     build/rat_slice/rat_slice_slow.lib]
set out           [setting VIEW_OUT           build/power/flat/reports/view_paths.$view.tsv]
set ends_pattern  [setting VIEW_ENDS          {u_merge.data_q*/D}]
set ::clock_tree_built 1

set inputs [list $top_netlist $top_spef constraints/rat_top.func.sdc]
if {$view eq "flat"} {
    lappend inputs $slice_netlist $slice_spef
} elseif {$view eq "model"} {
    lappend inputs $slice_lib
} else {
    error "view_paths: VIEW_TIMING is flat or model, not $view"
}
foreach file $inputs {
    if {![file isfile $file]} {
        error "view_paths: no $file"
    }
}
file mkdir [file dirname $out]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set cell_corner [dict get {slow SS fast FF} $corner]
foreach lib [concat [cell_libs $cell_corner] $sram_libs] {
    read_liberty $lib
}
if {$view eq "model"} {
    read_liberty $slice_lib
} else {
    read_verilog $slice_netlist
}
read_verilog $top_netlist
link_design rat_top

read_spef $top_spef
if {$view eq "flat"} {
    foreach index {0 1 2 3 4 5 6 7} {
        read_spef -path u_slice$index $slice_spef
    }
}

read_sdc constraints/rat_top.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Endpoint slack and the worst path of each slice
# ----------------------------------------------------------------------------

set ends [get_pins -quiet $ends_pattern]
if {![llength $ends]} {
    error "view_paths: no endpoints match $ends_pattern"
}

# Only paths that leave a slice by its result pins are compared. Paths from
# the top's ports count from the mean clock arrival, which flat timing takes
# over the slices' registers as well, so they differ for that reason alone.
set result_pins [get_pins {u_slice*/res_* u_slice*/free_count*}]
if {![llength $result_pins]} {
    error "view_paths: no result pins of the slices"
}

set file [open $out w]
puts $file "endpoint\tslack_ps\tslice_pin"
foreach end $ends {
    set path [lindex [find_timing_paths -path_delay max -through $result_pins -to $end \
        -group_path_count 1] 0]
    if {$path eq ""} {
        continue
    }
    set through ""
    foreach point [$path points] {
        set pin [$point pin]
        if {[regexp {^u_slice\d+/[a-z_]+(\[\d+\])?$} [get_full_name $pin]]} {
            set through [get_full_name $pin]
        }
    }
    puts $file [format "%s\t%.1f\t%s" [get_full_name $end] [expr {[$path slack] * 1e12}] $through]
}
close $file

foreach index {0 1 2 3 4 5 6 7} {
    set report [file rootname $out].slice$index.txt
    set pins [get_pins -quiet u_slice$index/res_*]
    report_checks -path_delay max -through $pins -to $ends -group_path_count 1 \
        -fields {slew cap fanout input_pin} -digits 1 > $report
}
puts [format "view_paths %s: %d endpoints, worst %.1f ps" $view [llength $ends] \
    [sta::worst_slack -max]]
