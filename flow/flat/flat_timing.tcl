# ============================================================================
# flat_timing.tcl  Flat timing and clock tree of top and slices
# ============================================================================

source [file join [file dirname [info script]] .. slice settings.tcl]

set corner        [setting FLAT_CORNER slow]
set mode          [setting FLAT_MODE func]
set slice_netlist [setting FLAT_SLICE_NETLIST build/signoff/rat_slice.parasitics/layout/final.v]
set top_netlist   [setting FLAT_TOP_NETLIST   build/signoff/rat_top.parasitics/layout/final.v]
set cell_corner   [dict get {slow SS fast FF} $corner]
set slice_spef    [setting FLAT_SLICE_SPEF    build/signoff/rat_slice.parasitics/parasitics/$cell_corner.spef]
set top_spef      [setting FLAT_TOP_SPEF      build/signoff/rat_top.parasitics/parasitics/$cell_corner.spef]
set reports       [setting FLAT_REPORTS       build/power/flat/reports]
set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
file mkdir $reports

set skew_limit      120
set insertion_limit 650
set slices          {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

foreach file [list $slice_netlist $top_netlist $slice_spef $top_spef constraints/rat_top.$mode.sdc] {
    if {![file isfile $file]} {
        error "flat: no $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, which the constraints derate.
foreach lib [concat [cell_libs $cell_corner] $sram_libs] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Both levels, linked flat
# ----------------------------------------------------------------------------

read_verilog $slice_netlist
read_verilog $top_netlist
link_design rat_top

set copies [get_cells -quiet $slices]
if {[llength $copies] != [llength $slices]} {
    error "flat: the top holds [llength $copies] of the slice instances $slices"
}
foreach copy $copies {
    if {[get_property $copy ref_name] ne "rat_slice" || ![get_property $copy is_hierarchical]} {
        error "flat: [get_full_name $copy] is not linked to the slice's netlist"
    }
}

# ----------------------------------------------------------------------------
# Constraints, with every query watched
# ----------------------------------------------------------------------------

set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sdc_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc constraints/rat_top.$mode.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename sdc_$query $query
}
if {[llength $unmatched]} {
    error "flat: constraints that match nothing: [join $unmatched {; }]"
}

# ----------------------------------------------------------------------------
# Parasitics of the top and of each slice copy
# ----------------------------------------------------------------------------

read_spef $top_spef
foreach copy $slices {
    read_spef -path $copy $slice_spef
}

# A driver without parasitics fails the run when its net has loads and can
# switch. Unused SRAM outputs and spare gates drive nothing, and tie cells
# never switch, so these are allowed.
set report $reports/flat.$corner.$mode
report_parasitic_annotation -report_unannotated > $report.parasitics.txt
set file [open $report.parasitics.txt]
set section ""
set bare {}
set partial 0
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
        set section bare
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        set section partial
    } elseif {$line eq ""} {
        continue
    } elseif {$section eq ""} {
        close $file
        error "flat: $report.parasitics.txt: line not understood: $line"
    } elseif {$section eq "bare"} {
        lappend bare $line
    }
}
close $file
if {$section eq ""} {
    error "flat: $report.parasitics.txt has no annotation summary"
}
set loaded {}
foreach name $bare {
    set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {![llength $driver]} {
        error "flat: unannotated driver $name not found"
    }
    if {[string first / $name] >= 0 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} {
        continue
    }
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$others > 0} {
        lappend loaded $name
    }
}
puts [format "flat %s %s: parasitics missing on %d drivers, %d of them with loads, %d partly annotated" \
    $corner $mode [llength $bare] [llength $loaded] $partial]
if {[llength $loaded]} {
    error "flat: nets with loads and no parasitics, first [lrange $loaded 0 4]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Before the clock trees exist the clocks stay ideal, as in the layout
# flow's own reports.
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set clocks_used [expr {$::clock_tree_built ? "propagated" : "ideal"}]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 > $report.setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 > $report.hold.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report.check.txt

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set tns   [sta::total_negative_slack -max]
foreach value [list $setup $hold $tns] {
    if {![string is double -strict $value]} {
        error "flat: slack is not a number: $value"
    }
}

set faults {}
if {$setup < 0} {
    lappend faults "setup"
}
if {$hold < 0} {
    lappend faults "hold"
}
puts [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %s clocks" \
    $corner $mode $setup $tns $hold $clocks_used]

# ----------------------------------------------------------------------------
# Clock insertion and skew at register clock pins
# ----------------------------------------------------------------------------

# SRAM clock pins are tapped ahead of the register leaves on purpose, and
# clock gates are no leaves, so both are left out. Before the trees exist
# the figures are taken along the untreed clock nets and cannot pass.
if {!$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The tree is measured at the corner's nominal delays. The OCV derate of
# the constraints is a margin of the timing checks above, not of the tree.
foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay  1.0
}
set memories {fakeram_32x46 fakeram7_64x256}
set per_copy [dict create]
set leaves [open $report.leaves.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst ref_name] in $memories || [get_property $inst is_clock_gate]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "flat: no arrival of $name at [get_full_name $pin]"
        }
        lappend times [list $arrival [get_full_name $pin]]
        set copy [lindex [split [get_full_name $pin] /] 0]
        if {$copy in $slices} {
            dict incr per_copy $copy
        }
    }
    if {![llength $times]} {
        error "flat: $name reaches no register"
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest earliest_pin
    lassign [lindex $times end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts $leaves "$name earliest [format %.1f $earliest] $earliest_pin"
    puts $leaves "$name latest   [format %.1f $latest] $latest_pin"

    set verdict pass
    if {!$::clock_tree_built} {
        set verdict "FAIL (no clock tree)"
        lappend faults "$name tree"
    } elseif {$latest > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
        lappend faults "$name tree"
    }
    puts [format "flat %s %s: clock %s at %d register pins, insertion %.1f ps (limit %d), skew %.1f ps (limit %d), earliest %.1f ps, %s" \
        $corner $mode $name [llength $times] $latest $insertion_limit $skew $skew_limit $earliest $verdict]
}
close $leaves

# Every slice copy must bring its own registers, which a stub in place of
# the slice's netlist would not
set counts [lsort -unique [lmap copy $slices {expr {[dict exists $per_copy $copy] ? [dict get $per_copy $copy] : 0}}]]
if {[llength $counts] != 1 || $counts == 0} {
    error "flat: register clock pins by slice copy differ or are missing: $per_copy"
}
puts [format "flat %s %s: %d register clock pins in each of %d slice copies" $corner $mode $counts [llength $slices]]

if {[llength $faults]} {
    puts "flat $corner $mode: FAIL ([join $faults {, }])"
    error "flat: $corner $mode fails"
}
puts "flat $corner $mode: PASS"
