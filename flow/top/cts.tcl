# ============================================================================
# cts.tcl  Top-level clock trees and repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source flow/common/route.tcl
set_thread_count $threads

set reports $build_dir/reports
file mkdir $reports

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_lef
define_corners slow fast
foreach lib [concat $slow_libs [list $slice_lib_slow]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs [list $slice_lib_fast]] {
    read_liberty -corner fast $lib
}
read_db $build_dir/place.odb

read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Each slice's model carries its clock-pin-to-register latency, so the core
# tree reaches the slices that much ahead of the top's own registers.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -no_gate_clones

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing cts
report_clock_latency -digits 1 > $reports/cts.latency.txt

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
