# ============================================================================
# route.tcl  Slice global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source flow/common/route.tcl
set_thread_count $threads

set reports $build_dir/reports
file mkdir $reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $sram_libs] {
    read_liberty -corner fast $lib
}
read_db $build_dir/cts.odb

set ::clock_tree_built 1
read_sdc $sdc_func
budget_result_ports
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

global_route_checked $reports/groute_congestion.rpt $build_dir/route.guide $grt_adjustments
estimate_parasitics -global_routing
report_stage_timing groute

# Timing is repaired after detailed routing, on extracted parasitics. The
# global route's estimate read setup some 40 ps worse than the tree stage,
# and its repair crowded the rows until the second route overflowed.

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/route_drc.rpt \
    -verbose 1
check_route_clean $reports/route_drc.rpt

write_db  $build_dir/route.odb
write_def $build_dir/route.def
