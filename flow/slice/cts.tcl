# ============================================================================
# cts.tcl  Slice clock tree, SRAM clock taps and repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source flow/common/clock.tcl
set_thread_count $threads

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
read_db $build_dir/place.odb
read_sdc $sdc_func
budget_result_ports
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer

# As in placement, scan_en stays free so that repair buffers it. It is
# static while the clock runs, and its 575 ps budget would otherwise bind
# at the clock gates, which the tree clocks early.
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The SRAMs come off the clock net while the tree is built, or the builder
# puts them on a macro tree of their own that arrives far from the flops.
set sram_pins [sram_clock_pins [list $ckpt_sram $hist_sram]]
foreach pin $sram_pins {
    $pin disconnect
}

# A clock gate in front of an SRAM drives the SRAM's 25 fF clock pin
# alone, outside the tree, so it is sized up and moved next to that pin.
foreach pin $sram_pins {
    set gate [$pin getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    set sram [[get_pins [sram_pin_behind $pin]] instance]
    lassign [[[sta::sta_to_db_inst $sram] findITerm clk] getAvgXY] found x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
}
# The gates of the input fields take their enable straight from a port, so
# they take the SLVT gate, whose setup is the shortest.
set port_gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pattern $port_gates {
        if {[string match $pattern [$inst getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $port_gate_cell]
            incr port_gate_count
            break
        }
    }
}
puts "cts: $port_gate_count input field gates in SLVT"
detailed_placement

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -no_gate_clones

set branch [build_sram_branch $sram_pins $clock_port $sram_chain_buffer $sram_hub_buffers \
    $sram_clock_lead $sram_chain_stages $sram_hub_groups]
foreach {sram arrival} [lrange $branch 1 end] {
    puts [format "cts: %s clock at %.1f ps" $sram $arrival]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency_spread cts $sram_pins

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_func
budget_result_ports
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
estimate_parasitics -placement

repair_clock_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency_spread cts $sram_pins
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts "cts: [count_instances {clkbuf_* clkload*}] clock cells, [count_instances hold*] hold buffers"

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
