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

# Sign-off's extraction reads the slice-to-merge paths 25 to 45 ps slower
# than the repair's own (R21, attempt 2: +36.5 ps here, -1.1 ps at
# sign-off, where the repair had stopped short of its margin and no path
# lay within the 40 ps then used). The cells of the paths left within the
# repair's own margin take the SLVT flavour of the same cell, which has the
# same layout, so the routing stays as it is. Four paths an endpoint take
# in the other slices' paths to the same merge register, which sign-off's
# extraction ranks differently. Flops and clock gates keep their flavour,
# and so does a cell on a path with less than the hold margin and a guard
# of hold slack: the first build with these settings swapped the hold
# buffers on the release ports' paths, whose hold fell from 7.8 to 2.8 ps.
set vt_swap_margin $eco_setup_margin
set vt_swap_paths  4
set vt_swap_hold   [expr {$hold_margin + 10}]
set vt_swap_skip   {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)}
set swapped {}
set hold_kept 0
foreach path [find_timing_paths -path_delay max -slack_max $vt_swap_margin \
        -group_path_count 100000 -endpoint_path_count $vt_swap_paths] {
    foreach point [$path points] {
        set inst [[$point pin] instance]
        if {$inst eq "" || [dict exists $swapped [get_full_name $inst]]} continue
        set master [get_property $inst ref_name]
        if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]} continue
        if {[regexp $vt_swap_skip $master]} continue
        set hold_slack [get_property [$point pin] slack_min]
        if {$hold_slack < $vt_swap_hold} {
            dict set swapped [get_full_name $inst] ""
            incr hold_kept
            continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isDoNotTouch]} continue
        set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq "NULL"} continue
        $db_inst swapMaster $faster
        dict set swapped [get_full_name $inst] $master
    }
}
puts "final: [expr {[dict size $swapped] - $hold_kept}] cells on paths within $vt_swap_margin ps of setup swapped to SLVT, $hold_kept kept for hold"
report_stage_timing swapped

# ----------------------------------------------------------------------------
# Hold of the input ports' registers
# ----------------------------------------------------------------------------

# Sign-off times one corner at a time, so at the fast corner the reference
# register of the port budgets is the one nearest that corner's mean. With
# both corners loaded the flow takes the one nearest both, which in the
# first build of release 1.1's third attempt arrived 13.5 ps before the
# fast corner's mean: u_release.valid_q[6], from rob_release_valid[6], read
# +7.9 ps of hold here and +1.2 ps at sign-off, and the repair kept no more
# there because the same port's path into the release gate's enable holds
# its setup. An endpoint of a clk input port whose hold lies within that
# offset of the margin gets a buffer in front of it, on a net of its own,
# where its setup slack is at least the repair's margin: the buffer takes
# about 28 ps at the slow corner, and these short paths in the south strip
# read much the same in sign-off's extraction as in the flow's.
set port_hold_offset 14
set port_hold_limit  [expr {$hold_margin + $port_hold_offset}]
set port_hold_setup  $eco_setup_margin
set port_hold_cell   BUFx2_ASAP7_75t_R
set clk_inputs [get_ports -quiet [lsearch -all -inline -not -exact \
    [lmap port [all_inputs] {get_full_name $port}] clk]]
set port_hold_pins {}
set port_hold_short 0
foreach path [find_timing_paths -path_delay min -from $clk_inputs -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $port_hold_limit] {
    set pin [$path pin]
    if {[get_property $pin slack_max] < $port_hold_setup} {
        incr port_hold_short
        continue
    }
    lappend port_hold_pins [get_full_name $pin]
}
puts "final: [llength $port_hold_pins] input port endpoints within $port_hold_limit ps of hold take a buffer,\
    $port_hold_short left for lack of setup"
if {[llength $port_hold_pins]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layers adjustment} $grt_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -start_incremental
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    foreach pin $port_hold_pins {
        insert_buffer -buffer_cell $port_hold_cell -load_pins [get_pins $pin] \
            -buffer_name port_hold -net_name port_hold
    }
    # Only the new buffers move while they are legalized
    set added {}
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched 0
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    global_route -end_incremental
    puts "final: [llength $added] port hold buffers placed, $touched nets to route again"
    extract_parasitics -for_timing -ext_model_file $rules
    report_stage_timing port_hold
}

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
