# ============================================================================
# top.tcl  Keep flush ECO on the top's final layout
# ============================================================================

source flow/top/settings.tcl
source flow/common/route.tcl
source eco/common.tcl
set_thread_count $threads

set eco_dir [setting ECO_DIR build/eco/rat_top]
set reports $eco_dir/reports
file mkdir $reports
set eco_added   {}
set eco_touched {}
set eco_tree    {}
set column_nets {}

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
read_db $build_dir/final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform_dir/setRC.tcl

set rules $platform_dir/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer
set_extraction_rules_file $rules

extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing base

# Fast-corner hold of the endpoints near the repair's margin, before the
# ECO. The router moves wires of untouched nets, clock nets among them,
# which can take a few picoseconds of hold from paths far from the edits.
proc hold_slacks {limit} {
    set slacks {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $limit] {
        dict set slacks [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
    }
    return $slacks
}
set hold_watch  [expr {$hold_margin + 5}]
set hold_before [hold_slacks $hold_watch]

# ----------------------------------------------------------------------------
# Routing state of the base layout
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Flush bound register
# ----------------------------------------------------------------------------

# The ring compare has about 60 ps to spare behind flush_slot_q, too little
# for an adder, so the sum slot + keep is taken ahead of the register into
# four new flops beside the slot register. Each takes over every load of
# its slot flop except the restore command's column to the slices, and
# follows it in the scan chain, on the same clock leaf and scan enable.
set hold_buffer BUFx2_ASAP7_75t_R
set increment_cells {
    sum   XOR2x1_ASAP7_75t_R
    carry {BUFx2_ASAP7_75t_R AND2x2_ASAP7_75t_R AND3x2_ASAP7_75t_R AND4x2_ASAP7_75t_R}
    flop  SDFHx1_ASAP7_75t_R
    raw   INVx8_ASAP7_75t_R
}
set slot_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend slot_flops [eco_inst "u_flush_ctl.flush_slot_q\[$bit\]\$_DFF_P_"]
}
set keep_flop [eco_inst {u_flush_ctl.flush_keep_q$_DFF_P_}]
lassign [eco_centre [lindex $slot_flops 0]] flop_x flop_y

# The inputs reach the register through hold buffers, five of them
# (125 ps at the slow corner) on the keep input. The carries are taken
# ahead of them, at the port buffers, by gates placed there that drive the
# 50 um to the register. Each sum gate sits beside its flop and reads the
# slot as the slot flop does, which keeps that path's hold.
proc port_buffer_output {flop} {
    set net [eco_net $flop D]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![eco_is_buffer $driver]} {
            error "eco: [$flop getName]/D has no port buffer on its way from the port"
        }
        if {[string match input* [$driver getName]]} {
            return $net
        }
        set net [eco_net $driver A]
    }
}
set carry_inputs {}
set carry_x 0.0
set carry_y 0.0
foreach flop [concat [list $keep_flop] [lrange $slot_flops 0 2]] {
    set net [port_buffer_output $flop]
    lappend carry_inputs $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [eco_centre [$iterm getInst]] x y
            set carry_x [expr {$carry_x + $x / 4.0}]
            set carry_y [expr {$carry_y + $y / 4.0}]
        }
    }
}
puts [format "eco: carries placed at %.1f %.1f um" $carry_x $carry_y]

remove_fillers

# Carry into each bit: keep, then keep and the slot bits below, looked
# ahead so that each is one gate deep
set carries {}
for {set bit 0} {$bit < 4} {incr bit} {
    set gate [eco_new_inst [lindex [dict get $increment_cells carry] $bit] eco_bound_carry_$bit $carry_x $carry_y]
    set net  [eco_new_net eco_carry_$bit]
    foreach pin {A B C D} input [lrange $carry_inputs 0 $bit] {
        if {$input ne ""} {
            eco_connect $gate $pin $input
        }
    }
    eco_connect $gate Y $net
    lappend carries $net
}

for {set bit 0} {$bit < 4} {incr bit} {
    set slot_flop [lindex $slot_flops $bit]
    set slot_n    [eco_net $slot_flop QN]

    set sum [eco_new_inst [dict get $increment_cells sum] eco_bound_sum_$bit $flop_x $flop_y]
    set sum_net [eco_new_net eco_sum_$bit]
    eco_connect $sum A [eco_net $slot_flop D]
    eco_connect $sum B [lindex $carries $bit]
    eco_connect $sum Y $sum_net

    # Every load of the slot flop moves to the bound flop, whose scan input
    # then takes the slot flop's output
    set flop [eco_new_inst [dict get $increment_cells flop] "u_flush_ctl.flush_bound_q\\\[$bit\\\]\$_DFF_P_" $flop_x $flop_y]
    set bound_n [eco_new_net eco_flush_bound_n_$bit]
    set moved [eco_loads $slot_n]
    eco_connect $flop QN $bound_n
    foreach load $moved {
        eco_connect {*}$load $bound_n
    }
    eco_connect $flop D   $sum_net
    eco_connect $flop CLK [eco_net $slot_flop CLK]
    eco_connect $flop SE  [eco_net $slot_flop SE]
    eco_connect $flop SI  $slot_n

    # The restore command's column buffers go back to the slot flop, through
    # an inverter where they took the slot's true value
    set raw [eco_column_loads $bound_n 0]
    if {![llength $raw]} {
        error "eco: no column buffer behind flush_slot_q\[$bit\]"
    }
    set slot_true ""
    foreach entry $raw {
        lassign $entry inst pin parity
        if {$parity % 2 == 0} {
            eco_connect $inst $pin $slot_n
            lappend column_nets $slot_n
        } else {
            if {$slot_true eq ""} {
                set inverter [eco_new_inst [dict get $increment_cells raw] eco_slot_column_$bit $flop_x $flop_y]
                set slot_true [eco_new_net eco_slot_true_$bit]
                eco_connect $inverter A $slot_n
                eco_connect $inverter Y $slot_true
                lappend column_nets $slot_true
            }
            eco_connect $inst $pin $slot_true
        }
        puts "eco: flush_slot_q\[$bit\]: [$inst getName]/$pin back on the slot register"
    }
    puts "eco: flush_slot_q\[$bit\]: [llength $moved] loads to flush_bound_q\[$bit\]"
}
eco_check_buffers
global_connect

# The nets to the column heads keep the column's layers, as the flow's own
# column nets do
set_net_routing -layers $column_layers \
    [get_nets [lmap net [lsort -unique $column_nets] {string map {[ \\[ ] \\]} [$net getName]}]]

eco_legalize
filler_placement $filler_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Scan chain record
# ----------------------------------------------------------------------------

# Each bound flop follows its slot flop in the slot flop's chain
set record_in  [open $build_dir/scan_chains.tsv]
set record_out [open $eco_dir/scan_chains.tsv w]
set position 0
set chain ""
while {[gets $record_in line] >= 0} {
    if {[string match "#*" $line]} {
        puts $record_out $line
        continue
    }
    lassign [split $line \t] line_chain line_position flop
    if {$line_chain ne $chain} {
        set chain    $line_chain
        set position 0
    }
    puts $record_out "$chain\t$position\t$flop"
    incr position
    if {[regexp {^u_flush_ctl\.flush_slot_q\\\[(\d)\\\]\$_DFF_P_$} $flop -> bit]} {
        puts $record_out "$chain\t$position\tu_flush_ctl.flush_bound_q\\\[$bit\\\]\$_DFF_P_"
        incr position
    }
}
close $record_in
close $record_out

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing placed

eco_route $bottom_layer $top_layer $reports/eco_drc.rpt
check_route_clean $reports/eco_drc.rpt

# ----------------------------------------------------------------------------
# Hold of the disturbed paths
# ----------------------------------------------------------------------------

# An endpoint whose hold the ECO lowered by more than 0.5 ps to under the
# repair's margin gets a buffer in front of it, and the new nets are routed
# as before.
extract_parasitics -for_timing -ext_model_file $rules
set hold_pins {}
dict for {pin slack} [hold_slacks $hold_watch] {
    set before [expr {[dict exists $hold_before $pin] ? [dict get $hold_before $pin] : $hold_watch}]
    if {$slack < $hold_margin && $slack < $before - 0.5} {
        lappend hold_pins $pin
        puts [format "eco: hold at %s %.2f ps, %.2f ps before the ECO" $pin $slack $before]
    }
}

# The new flops' inputs from the clk input ports. Sign-off picks the port
# budgets' reference register at the fast corner alone, the flow on both
# corners at once, and it reads the top's own extraction. On the new
# flops' inputs from rob_flush_keep sign-off read hold 8 to over 17 ps
# lower than the flow (R23, R24), as on the base's port endpoints, for
# which the base's final stage allows 14 ps. Such an input within that
# offset of the margin gets a buffer too, where its setup slack has room
# for the buffer's delay (about 28 ps at the slow corner).
set port_hold_offset 14
set port_hold_setup  40
set port_hold_limit  [expr {$hold_margin + $port_hold_offset}]
set eco_inputs {}
foreach inst $eco_added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne ""} {
                dict set eco_inputs [get_full_name $pin] 1
            }
        }
    }
}
set clk_inputs [get_ports -quiet [lsearch -all -inline -not -exact \
    [lmap port [all_inputs] {get_full_name $port}] clk]]
foreach path [find_timing_paths -path_delay min -from $clk_inputs -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $port_hold_limit] {
    set pin  [get_full_name [$path pin]]
    set hold [expr {[$path slack] * 1e12}]
    if {![dict exists $eco_inputs $pin] || [lsearch -exact $hold_pins $pin] >= 0} {
        continue
    }
    set setup [get_property [$path pin] slack_max]
    if {$setup < $port_hold_setup} {
        puts [format "eco: port hold at %s %.2f ps left, setup %.2f ps" $pin $hold $setup]
        continue
    }
    lappend hold_pins $pin
    puts [format "eco: port hold at %s %.2f ps, setup %.2f ps" $pin $hold $setup]
}
if {[llength $hold_pins]} {
    set eco_touched {}
    remove_fillers
    global_route -start_incremental
    set eco_hold {}
    foreach pin $hold_pins {
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
            -buffer_name eco_hold -net_name eco_hold
    }
    foreach inst [$block getInsts] {
        if {[string match eco_hold* [$inst getName]] && [lsearch -exact $eco_added $inst] < 0} {
            lappend eco_hold $inst
        }
    }
    set placed_before $eco_added
    set eco_added $eco_hold
    eco_legalize
    set eco_added [concat $placed_before $eco_hold]
    filler_placement $filler_cells
    global_connect
    check_placement
    eco_route $bottom_layer $top_layer $reports/eco_hold_drc.rpt
    check_route_clean $reports/eco_hold_drc.rpt
}
puts "eco: [llength $hold_pins] hold buffers"

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco_dir/final.v

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing eco
set eco_pins {}
foreach inst $eco_added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend eco_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
report_checks -through $eco_pins -path_delay max -format end -group_path_count 8
report_checks -through $eco_pins -path_delay min -format end -group_path_count 8
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $reports/eco.electrical.txt
