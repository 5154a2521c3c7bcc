# ============================================================================
# rat_slice.common.sdc  Slice drivers, loads and derates for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set group_inputs   [get_ports {grp_*}]
set restore_inputs [get_ports {rsr_* walk_*}]
set release_inputs [get_ports {rel_*}]
set reset_input    [get_ports rst_n]
set tied_inputs    [get_ports {slice_id*}]
set result_outputs [get_ports {res_* free_count*}]
set scan_inputs    [get_ports {scan_en scan_in*}]
set scan_outputs   [get_ports {scan_out*}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The session that writes the timing views sets timing_views to 1 and gets no
# driving cell, because the model would count its delay into every arc.
if {![info exists timing_views] || !$timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
