# ============================================================================
# clock_lead.tcl  SRAM clock lead on the registers, one corner
# ============================================================================

# The SRAM clocks run on a branch of their own, so their lead on the
# registers is measured on the routed slice at each corner in a session of
# its own. At the slow corner the lead must lie within the bounds below:
# it costs the register-to-SRAM paths their setup and buys the SRAM inputs
# their hold. At the fast corner, where hold is decided, it is stated.
source [file join [file dirname [info script]] settings.tcl]
source flow/common/clock.tcl
set_thread_count $threads

set corner [setting LEAD_CORNER slow]
set layout [setting LEAD_LAYOUT $build_dir/final.odb]
set lead_min 25.0
set lead_max 50.0

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [concat [cell_libs [dict get {slow SS fast FF} $corner]] $sram_libs] {
    read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Register leaves and SRAM clock pins
# ----------------------------------------------------------------------------

set arrivals [register_arrivals]
if {![llength $arrivals]} {
    error "clock_lead: no register clock pins"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock_lead: %s, %d register clock pins, mean %.1f ps, %.1f to %.1f ps" $corner \
    [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

set pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
if {[llength $pins] != 7} {
    error "clock_lead: [llength $pins] SRAM clock pins, not 7"
}
set failed 0
foreach pin $pins {
    set name [get_full_name $pin]
    set lead [expr {$mean - [clock_arrival $name]}]
    set verdict ""
    if {$corner eq "slow"} {
        if {$lead < $lead_min || $lead > $lead_max} {
            set verdict [format " FAIL, outside %.0f to %.0f ps" $lead_min $lead_max]
            incr failed
        }
    }
    puts [format "clock_lead: %s, %s %.1f ps ahead of the mean%s" $corner $name $lead $verdict]
}

if {$failed} {
    puts "clock_lead: $corner FAIL, $failed SRAM clocks outside the bounds"
    exit 1
}
puts "clock_lead: $corner PASS"
