# ============================================================================
# rat_top.common.sdc  Top-level constraints shared by both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have only a typical view and take twice the derate. They sit
# inside the slices, so only flat timing with the slices' netlists finds them.
set srams [get_lib_cells -quiet {*/fakeram_32x46 */fakeram7_64x256}]
if {[llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late  -cell_delay 1.10 $srams
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 35 hold core flops, in the slices and the top, and chain 36
# the top's fabric flops
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set fabric_scan_in  {scan_in[36]}
set fabric_scan_out {scan_out[36]}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n clears the core reset synchronizer asynchronously; the bound keeps
# the assertion within one clk period
set_max_delay -ignore_clock_latency 833.3 -from [get_ports rst_n]
# The release is synchronized, so the reset input has no hold check
set_false_path -hold -from [get_ports rst_n]

# hresetn clears the fabric reset synchronizer asynchronously; the bound
# keeps the assertion within one hclk period
set_max_delay -ignore_clock_latency 2500 -from [get_ports hresetn]
# The release is synchronized, so the reset input has no hold check
set_false_path -hold -from [get_ports hresetn]

# ----------------------------------------------------------------------------
# Crossings from hclk to clk
# ----------------------------------------------------------------------------

# COUNT_EN and the request toggle enter clk through two-stage synchronizers;
# one clk period of delay leaves the second stage a full cycle to settle
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks hclk] \
    -to [get_pins {u_counters.u_count_enable_sync.first_stage*/D u_counters.u_request_sync.first_stage*/D}]
# A synchronizer's first stage may go metastable, so it has no hold check
set_false_path -hold -from [get_clocks hclk] \
    -to [get_pins {u_counters.u_count_enable_sync.first_stage*/D u_counters.u_request_sync.first_stage*/D}]

# The request's address, write bit and data are held from one launch to the
# next and are read two clk edges or more after the toggle is synchronized,
# so one clk period of delay leaves them settled
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks hclk] \
    -to [get_pins {u_counters.answer*/D u_counters.branch_error*/D u_counters.retire_error*/D}]
# Held request data does not change while it is read, so it has no hold check
set_false_path -hold -from [get_clocks hclk] \
    -to [get_pins {u_counters.answer*/D u_counters.branch_error*/D u_counters.retire_error*/D}]

# ----------------------------------------------------------------------------
# Crossings from clk to hclk
# ----------------------------------------------------------------------------

# The acknowledge toggle and the core reset state enter hclk through
# two-stage synchronizers
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks clk] \
    -to [get_pins {u_csr.u_ack_sync.first_stage*/D u_csr.u_core_reset_sync.first_stage*/D}]
# A synchronizer's first stage may go metastable, so it has no hold check
set_false_path -hold -from [get_clocks clk] \
    -to [get_pins {u_csr.u_ack_sync.first_stage*/D u_csr.u_core_reset_sync.first_stage*/D}]

# The answer is held until the next request and is read two hclk edges or
# more after the acknowledge is synchronized
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks clk] \
    -to [get_pins {u_csr.read_data*/D}]
# The held answer does not change while it is read, so it has no hold check
set_false_path -hold -from [get_clocks clk] \
    -to [get_pins {u_csr.read_data*/D}]
