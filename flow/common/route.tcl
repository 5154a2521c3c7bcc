# ============================================================================
# route.tcl  Routing checks shared by both levels
# ============================================================================

# The router writes the congestion report only where a gcell edge is over
# its capacity less the layer's reserve, so an earlier report is emptied
# first. An edge that needs more than its full track count fails the stage.
# One that only eats into the reserve is counted and passes, as the router
# itself lets it pass (GRT-9010). The reported capacity is the full count
# less the reserve, rounded down, so the full count is at least the
# capacity over one less the reserve, rounded up. That bound is taken with
# the smallest reserve of any layer, which gives the fewest tracks.
proc global_route_checked {report guide adjustments} {
    close [open $report w]
    global_route \
        -congestion_iterations  100 \
        -congestion_report_file $report \
        -guide_file             $guide \
        -verbose
    set reserve [tcl::mathfunc::min {*}[dict values $adjustments]]
    set file [open $report]
    set text [read $file]
    close $file
    set over_reserve 0
    set over_tracks  0
    foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
        incr over_reserve
        if {$usage > ceil($capacity / (1.0 - $reserve))} {
            incr over_tracks
        }
    }
    if {$over_reserve != [regexp -all {violation type:} $text]} {
        error "groute: unparsed entries in $report"
    }
    puts "groute: $over_tracks gcell edges over their tracks, $over_reserve into the reserve"
    if {$over_tracks} {
        error "groute: the route overflows at $over_tracks gcell edges, see $report"
    }
}

# The detailed router ends with violations left without an error. Each
# one in its report fails the stage.
proc check_route_clean {report} {
    if {![file exists $report]} {
        error "route: no violation report at $report"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "route: $count violations after detailed routing"
    if {$count} {
        error "route: $count violations left, see $report"
    }
}

proc report_stage_timing {stage} {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
