# ============================================================================
# final.tcl  Top-level timing repair on the routed layout, fill and results
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source flow/common/route.tcl
source flow/common/ports.tcl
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
read_db $build_dir/route.odb

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set rules $platform_dir/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer
set_extraction_rules_file $rules

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# Sign-off wants a buffer at every port that switches. Those that repair
# left bare get one here, and the repair below routes them.
set port_buffers [buffer_bare_ports $port_buffer_in $port_buffer_out $port_buffer_skip]
puts "final: $port_buffers port buffers added"
detailed_placement

# The repair starts from this extraction, whose figures are not reported.
# The port buffers leave nets open, or on old wires, until the
# repair routes them again.
extract_parasitics -for_timing -ext_model_file $rules
puts "routed: timing not reported until the port nets are routed again"

repair_routed_timing \
    -rounds       $eco_rounds \
    -setup_margin $eco_setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $rules]
report_stage_timing repaired

# Sign-off's extraction reads the slice-to-merge paths 25 to 40 ps slower
# than the repair's own. The cells of the paths left within the margin
# below take the SLVT flavour of the same cell, which has the same layout,
# so the routing stays as it is. Flops and clock gates keep theirs.
set vt_swap_margin 40
set vt_swap_skip   {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)}
set swapped {}
foreach path [find_timing_paths -path_delay max -slack_max $vt_swap_margin \
        -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [$path points] {
        set inst [[$point pin] instance]
        if {$inst eq "" || [dict exists $swapped [get_full_name $inst]]} continue
        set master [get_property $inst ref_name]
        if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]} continue
        if {[regexp $vt_swap_skip $master]} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isDoNotTouch]} continue
        set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq "NULL"} continue
        $db_inst swapMaster $faster
        dict set swapped [get_full_name $inst] $master
    }
}
puts "final: [dict size $swapped] cells on paths within $vt_swap_margin ps of setup swapped to SLVT"
report_stage_timing swapped

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The router runs again after fill, which can crowd wires at the cells'
# edges, and so that the database keeps the router's patches, which
# extraction drops. Database, DEF and netlist are written before the last
# extraction.
filler_placement $filler_cells
global_connect
check_placement

detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/final_drc.rpt \
    -verbose 1
check_route_clean $reports/final_drc.rpt

write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final.v

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $reports/final.electrical.txt
