# ============================================================================
# groute.tcl  Top-level global route, congestion and timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set reports $build_dir/reports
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
read_db $build_dir/place.odb

read_sdc $sdc_func
# As in placement, scan_en stays free for the repairs, and its own paths
# are not timed because it is static while the clocks run.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use

proc report_timing_state {step} {
    puts [format "groute: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $step \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# The router writes the congestion report only where the route overflows,
# so the report of an earlier run is replaced by an empty one first. The
# guides are written in any case.
close [open $reports/groute_congestion.rpt w]
# Extra rip-up rounds, because the last overflow sits on a single edge at
# the foot of the spine where the column buses enter the south strip
global_route \
    -congestion_iterations  100 \
    -congestion_report_file $reports/groute_congestion.rpt \
    -guide_file             $build_dir/groute.guide \
    -verbose
estimate_parasitics -global_routing
report_timing_state routed

report_wire_length -summary -global_route > $reports/groute_layers.txt
report_net_routing -violators               > $reports/groute_net_layers.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/groute.ends.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/groute.paths.txt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

global_connect
write_db  $build_dir/groute.odb
write_def $build_dir/groute.def

# The router ends a route with a little overflow without an error. Each
# overfull gcell edge in the congestion report is a fault.
set file [open $reports/groute_congestion.rpt]
set overflow [regexp -all {violation type:} [read $file]]
close $file
puts "groute: $overflow overfull gcell edges"
if {$overflow} {
    error "groute: the route overflows at $overflow gcell edges, see $reports/groute_congestion.rpt"
}
