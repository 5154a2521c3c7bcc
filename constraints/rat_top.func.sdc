# ============================================================================
# rat_top.func.sdc  Top-level constraints in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 833.3 [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off: the scan flops take D and the clock gates follow their
# enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/rat_top.common.sdc

# ----------------------------------------------------------------------------
# Decode, clk
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 330 [get_ports {dec_valid dec_op_valid dec_src_num dec_src_valid dec_dst_num dec_dst_valid dec_branch}]
set_input_delay  {*}$core -min 0   [get_ports {dec_valid dec_op_valid dec_src_num dec_src_valid dec_dst_num dec_dst_valid dec_branch}]
set_output_delay {*}$core -max 375 [get_ports dec_ready]
set_output_delay {*}$core -min 0   [get_ports dec_ready]

# ----------------------------------------------------------------------------
# Dispatch, clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 330 [get_ports dsp_credit]
set_input_delay  {*}$core -min 0   [get_ports dsp_credit]
set_output_delay {*}$core -max 375 [get_ports {dsp_valid dsp_group dsp_op_valid dsp_src_tag dsp_dst_valid dsp_dst_tag dsp_prior_tag}]
set_output_delay {*}$core -min 0   [get_ports {dsp_valid dsp_group dsp_op_valid dsp_src_tag dsp_dst_valid dsp_dst_tag dsp_prior_tag}]

# ----------------------------------------------------------------------------
# ROB flush, retire and release, clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 420 [get_ports {rob_flush_valid rob_flush_group rob_flush_slot rob_flush_keep rob_retire_valid rob_retire_group rob_release_valid rob_release_tag}]
set_input_delay  {*}$core -min 0   [get_ports {rob_flush_valid rob_flush_group rob_flush_slot rob_flush_keep rob_retire_valid rob_retire_group rob_release_valid rob_release_tag}]
set_output_delay {*}$core -max 375 [get_ports rob_flush_ready]
set_output_delay {*}$core -min 0   [get_ports rob_flush_ready]

# ----------------------------------------------------------------------------
# AHB-Lite, hclk
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

set_input_delay  {*}$fabric -max 1000 [get_ports {ahb_sel ahb_addr ahb_trans ahb_write ahb_size ahb_wdata ahb_ready}]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_sel ahb_addr ahb_trans ahb_write ahb_size ahb_wdata ahb_ready}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_rdata ahb_readyout ahb_resp}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_rdata ahb_readyout ahb_resp}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains carry nothing in this mode, and the specification gives their
# ports no budget here. Each chain's ports are on the clock of its flops
# with a 100 ps outside delay, so that every scan input and output stays
# timed without a false path.
set_input_delay  {*}$core   -max 100 [get_ports $core_scan_in]
set_input_delay  {*}$core   -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core   -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core   -min 0   [get_ports $core_scan_out]
set_input_delay  {*}$fabric -max 100 [get_ports $fabric_scan_in]
set_input_delay  {*}$fabric -min 0   [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max 100 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0   [get_ports $fabric_scan_out]
