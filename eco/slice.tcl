# ============================================================================
# slice.tcl  Keep flush ECO on the slice's final layout
# ============================================================================

source flow/slice/settings.tcl
source flow/common/route.tcl
source eco/common.tcl
set_thread_count $threads

set eco_dir [setting ECO_DIR build/eco/rat_slice]
set reports $eco_dir/reports
file mkdir $reports
set eco_added   {}
set eco_touched {}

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
read_db $build_dir/final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
source $platform_dir/setRC.tcl

set rules $platform_dir/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer
set_extraction_rules_file $rules
set stop_xnor XNOR2x1_ASAP7_75t_R
set stop_or   OR2x2_ASAP7_75t_R

extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing base

# ----------------------------------------------------------------------------
# Routing state of the base layout
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Stop slot
# ----------------------------------------------------------------------------

# The walk's window compare reads the flushing slot from the QN pins of its
# register, so each compare input takes the complement of the stop slot,
# slot + keep, instead. The increment works on complements throughout:
#   stop_n[i]  = XNOR(slot_n[i], carry_n[i-1]), with carry_n[-1] = keep_n
#   carry_n[i] = OR(slot_n[i], carry_n[i-1])
# which wraps at 16 as the RTL's 4-bit sum does.
set keep_n [eco_net [eco_inst {u_walk.flush_keep_q$_DFF_P_}] QN]
set slot_n {}
set window_loads {}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [eco_inst "u_walk.flush_slot_q\[$bit\]\$_DFF_P_"]
    set net  [eco_net $flop QN]
    # The compare gates read QN directly. A buffer there would carry the
    # chain or the compare, which the edit below can't tell apart.
    set loads {}
    foreach load [eco_loads $net] {
        if {[lindex $load 1] eq "SI"} continue
        if {[eco_is_buffer [lindex $load 0]]} {
            error "eco: flush_slot_q\[$bit\] drives buffer [[lindex $load 0] getName]"
        }
        lappend loads $load
    }
    if {![llength $loads]} {
        error "eco: flush_slot_q\[$bit\] drives no compare"
    }
    lappend slot_n $net
    lappend window_loads $loads
}

# The spare gates beside the history SRAM lie some 40 um from the compare,
# which put the window 97 ps over the period, so the increment takes new
# cells between the slot register and the compare.
set centre_x 0.0
set centre_y 0.0
set points 0
foreach loads $window_loads {
    foreach load $loads {
        lassign [eco_centre [lindex $load 0]] x y
        set centre_x [expr {$centre_x + $x}]
        set centre_y [expr {$centre_y + $y}]
        incr points
    }
}
set centre_x [expr {$centre_x / $points}]
set centre_y [expr {$centre_y / $points}]
puts [format "eco: compare inputs centred at %.1f %.1f um" $centre_x $centre_y]

remove_fillers

set carry_n $keep_n
for {set bit 0} {$bit < 4} {incr bit} {
    set slot [lindex $slot_n $bit]
    set stop [eco_new_net eco_stop_slot_n_$bit]
    set xnor [eco_new_inst $stop_xnor eco_stop_xnor_$bit $centre_x $centre_y]
    eco_connect $xnor A $slot
    eco_connect $xnor B $carry_n
    eco_connect $xnor Y $stop
    foreach load [lindex $window_loads $bit] {
        eco_connect {*}$load $stop
    }
    puts "eco: flush_slot_q\[$bit\]: [llength [lindex $window_loads $bit]] compare inputs"
    if {$bit < 3} {
        set carry [eco_new_net eco_stop_carry_n_$bit]
        set or    [eco_new_inst $stop_or eco_stop_or_$bit $centre_x $centre_y]
        eco_connect $or A $slot
        eco_connect $or B $carry_n
        eco_connect $or Y $carry
        set carry_n $carry
    }
}
global_connect

eco_legalize
filler_placement $filler_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

eco_route $bottom_layer $top_layer $reports/eco_drc.rpt
check_route_clean $reports/eco_drc.rpt

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco_dir/final.v

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing eco
set stop_pins {}
foreach inst $eco_added {
    lappend stop_pins [get_pins [$inst getName]/Y]
}
report_checks -through $stop_pins -path_delay max -format end -group_path_count 4
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $reports/eco.electrical.txt
