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
# Group broadcast
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] broadcast.tcl]

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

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
