# ============================================================================
# final.tcl  Slice timing repair on the routed layout, fill and results
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source flow/common/route.tcl
source flow/common/ports.tcl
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
read_db $build_dir/route.odb

set ::clock_tree_built 1
read_sdc $sdc_func
budget_result_ports
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_cells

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
set port_splits [split_port_loads $port_split_cell]
puts "final: $port_splits output ports split from the loads inside the slice"
global_connect
detailed_placement

# The repair starts from this extraction, whose figures are not reported.
# The port buffers and splits leave nets open, or on old wires, until the
# repair routes them again.
# The result registers' clock-to-output is the slice's share of the top's
# result path, which the slice's own output budget does not bind, so every
# one takes the LVT flavour, ahead of the repair so that hold is repaired
# with it, and again after for any that the repair gave back. The flavours
# share a layout, so the routing stays as it is.
proc swap_result_flops {when} {
    global result_flops scan_flop
    set flop [[ord::get_db] findMaster ${scan_flop}_ASAP7_75t_L]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $result_flops [$inst getName]] &&
            [string match ${scan_flop}_* [[$inst getMaster] getName]] && [$inst getMaster] ne $flop} {
            $inst swapMaster $flop
            incr count
        }
    }
    puts "final: $count result registers swapped to LVT $when the repair"
}
swap_result_flops before

extract_parasitics -for_timing -ext_model_file $rules
puts "routed: timing not reported until the port nets are routed again"

repair_routed_timing \
    -rounds       $eco_rounds \
    -setup_margin 0 \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $rules]
report_stage_timing repaired

swap_result_flops after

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
