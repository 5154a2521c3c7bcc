# ============================================================================
# report.tcl  Top-level checks and timing of a stage in one mode
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set stage   [setting TOP_STAGE place]
set mode    [setting TOP_MODE  func]
set reports $build_dir/reports
set report  $reports/$stage.$mode
file mkdir $reports

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $slice_lib_slow
read_db $build_dir/$stage.odb

# Every fault is collected, and the stage fails at its end
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each object query of the constraints is watched while they are read, so
# that a line whose names match nothing is a fault rather than a warning.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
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
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query {}
    rename sdc_$query $query
}
foreach line $unmatched {
    lappend faults "constraint matches nothing: $line"
}

source $platform_dir/setRC.tcl
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report.setup.txt
set file [open $report.setup.txt]
foreach line [split [read $file] "\n"] {
    if {[regexp -nocase {unconstrained endpoint|unclocked|combinational loop} $line]} {
        lappend faults "timing check: $line"
    }
}
close $file

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $report.placement.txt} message]} {
    lappend faults "placement: $message (see $report.placement.txt)"
}

# A supply pin on no net escapes the grid check, which follows the nets
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    lappend faults "supply: $floating supply pins on no net"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report.$net.grid.txt} message]} {
        lappend faults "supply $net: $message (see $report.$net.grid.txt)"
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 200 -format end > $report.ends.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 > $report.paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 > $report.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report.electrical.txt

puts [format "timing %s wns=%.1f tns=%.1f hold=%.1f" $mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
    puts "report: $fault"
}
if {[llength $faults]} {
    error "report: [llength $faults] faults in $stage, $mode mode"
}
