# ============================================================================
# timing.tcl  Slice timing report of one stage in one mode
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set stage  [setting STAGE place]
set mode   [setting MODE func]
set report $build_dir/reports/$stage.$mode.timing.txt
file mkdir [file dirname $report]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
read_sdc constraints/$design.$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
set tns_setup   [sta::total_negative_slack -max]
puts [format "timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $stage $mode $worst_setup $tns_setup $worst_hold]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
check_setup -verbose >> $report
