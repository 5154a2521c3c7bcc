# ============================================================================
# report.tcl  Timing of a top-level stage in one mode
# ============================================================================

# TOP_STAGE names the database (place by default) and TOP_MODE the mode
# (func or shift). The reports go to the build folder.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set stage [setting TOP_STAGE place]
set mode  [setting TOP_MODE  func]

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
read_sdc constraints/rat_top.$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $build_dir/$stage.$mode
report_worst_slack -max                                       > $report.summary.txt
report_wns                                                    >> $report.summary.txt
report_tns                                                    >> $report.summary.txt
report_worst_slack -min                                       >> $report.summary.txt
report_checks -path_delay max -group_path_count 200 -format end > $report.ends.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $report.paths.txt
check_setup -verbose                                          >> $report.summary.txt
