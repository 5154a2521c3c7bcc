# ============================================================================
# place.tcl  Top-level placement, scan chains and electrical repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $slice_lib_slow
read_db $build_dir/pdn.odb

read_sdc $sdc_func
# The flow leaves scan_en free, so that the shift paths get their hold
# repair and the enable its buffer tree; sign-off holds it in each mode.
# The enable is static while the clocks run, so its own paths are not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A first placement without the pins lets them be placed against the cells
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] pins.tcl]

# ----------------------------------------------------------------------------
# Buses to and from the slices
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] column_buses.tcl]
source [file join [file dirname [info script]] result_bus.tcl]

# Other nets that cross the die, between the strips or from a strip to a
# slice, as the first placement has them. The nets of the buses, which
# reach a repeater or a row gate, keep their own layers.
set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
set long_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue

    # Constants stay low: on M5 to M7 a tie cell's long wire broke the slew
    # limit at the reset synchronizers and the slices' number pins.
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $long_net_fanout + 1} continue
    set heights {}
    set bus     0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
            set bus 1
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend heights $y
        }
    }
    foreach bterm [$net getBTerms] {
        lappend heights [[$bterm getBBox] yMin]
    }
    if {$bus || [llength $heights] < 2} continue
    if {[tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights] > $long_net_span * $dbu} {
        lappend long_nets [string map {[ \\[ ] \\]} [$net getName]]
    }
}
set_net_routing -layers $long_layers [get_nets $long_nets]
puts "place: [llength $long_nets] nets over $long_net_span um on $long_layers"

# The core reset runs from its pin to synchronizers in both strips, within
# the 833 ps of its maximum delay. On the lower layers its repeater chain
# missed it by 4 ps at sign-off.
set_net_routing -layers $long_layers [get_nets rst_n]

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# Buffers that the placer would add join no strip and would be kept out of
# the strips, so the placer leaves the netlist as it is and the repairs
# below buffer it.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# The strips' regions guide the placer only. The legalizer and the repairs
# take them as fences that keep every other cell out, so the buffers that
# the repairs add in a strip would be moved far away. Once the strips'
# cells stand in them, the regions are removed.
foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format end

write_db  $build_dir/place.odb
write_def $build_dir/place.def
