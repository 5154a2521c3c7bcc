# ============================================================================
# place.tcl  Slice placement, scan chains, spares and design repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source flow/common/scan.tcl
source flow/common/rows.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
read_db $build_dir/pdn.odb
read_sdc $sdc_func
budget_result_ports
source $platform_dir/setRC.tcl

# The scan enable stays free in the flow, so that repair builds its buffer
# tree. Each mode holds it by case analysis in its own timing report. It is
# static while the clock runs, so its own paths are not timed here.
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The history SRAM's read data turns at the corners of its pin side, which
# global placement leaves empty. The blockages go before legalization,
# which would count the taps under them as faults.
set hist_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $hist_sram} {
        set hist_box [$inst getBBox]
    }
}
lassign $sram_halo halo_pins halo_south halo_far halo_north
lassign $sram_corner corner_width corner_height
set hist_east  [expr {[ord::dbu_to_microns [$hist_box xMax]] + $halo_pins}]
set hist_south [expr {[ord::dbu_to_microns [$hist_box yMin]] - $halo_south}]
set hist_north [expr {[ord::dbu_to_microns [$hist_box yMax]] + $halo_north}]
set corners [list \
    [create_blockage -region [list \
        [expr {$hist_east - $corner_width}] [expr {$hist_south - $corner_height}] \
        $hist_east $hist_south]] \
    [create_blockage -region [list \
        [expr {$hist_east - $corner_width}] $hist_north \
        $hist_east [expr {$hist_north + $corner_height}]]]]

global_placement -timing_driven -routability_driven -density $place_density

foreach corner $corners {
    odb::dbBlockage_destroy $corner
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_lengths [stitch_scan_chains $scan_flop $scan_chains $chain_limit $column_width scan_in scan_out]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A column of spare gates along the pin side of the history SRAM, each with
# its inputs on a tie cell of its own, kept from repair by dont_touch.
set history {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $hist_sram} {
        set history $inst
    }
}
set hist_box [$history getBBox]
lassign $sram_halo halo_pins
set strip_x [expr {[$hist_box xMax] + [ord::microns_to_dbu $halo_pins]}]
set strip_w [ord::microns_to_dbu $spare_strip]

set spares {}
foreach {master count} $spare_cells {
    for {set i 0} {$i < $count} {incr i} {
        lappend spares $master
    }
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set spare_step [expr {([$hist_box yMax] - [$hist_box yMin]) / [llength $spares]}]
set index 0
foreach master $spares {
    set name  spare_[regsub {_ASAP7.*} $master {}]_$index
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
    set net   [odb::dbNet_create $block ${name}_low]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    set y [expr {[$hist_box yMin] + $index * $spare_step}]
    $spare setLocation [expr {$strip_x + ($index % 2) * $strip_w / 2}] $y
    $tie   setLocation [expr {$strip_x + ($index % 2) * $strip_w / 2 + $strip_w / 4}] $y
    $spare setPlacementStatus PLACED
    $tie   setPlacementStatus PLACED
    set_dont_touch [list $name ${name}_tie]
    incr index
}
global_connect
puts "spares: $index gates beside the history SRAM"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
puts [format "place: cell area %.1f um2 over placeable %.1f um2 = %.1f%%" \
    [cell_area] [row_area] [expr {100 * [cell_area] / [row_area]}]]
puts "place: scan chains of [join $chain_lengths {, }] flops"
report_worst_slack -max
report_tns

write_db  $build_dir/place.odb
write_def $build_dir/place.def
