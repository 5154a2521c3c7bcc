# ============================================================================
# rat_top.shift.sdc  Top-level constraints in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/rat_top.common.sdc

# ----------------------------------------------------------------------------
# Core ports and chains 0 to 35, clk
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set core_inputs [get_ports [concat {dec_valid dec_op_valid dec_src_num dec_src_valid dec_dst_num dec_dst_valid dec_branch
                            dsp_credit
                            rob_flush_valid rob_flush_group rob_flush_slot rob_flush_keep rob_retire_valid rob_retire_group rob_release_valid rob_release_tag
                            scan_en} $core_scan_in]]

set core_outputs [get_ports [concat {dec_ready
                             dsp_valid dsp_group dsp_op_valid dsp_src_tag dsp_dst_valid dsp_dst_tag dsp_prior_tag
                             rob_flush_ready} $core_scan_out]]

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# AHB-Lite ports and chain 36, hclk
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

set fabric_inputs  [get_ports [concat {ahb_sel ahb_addr ahb_trans ahb_write ahb_size ahb_wdata ahb_ready} $fabric_scan_in]]
set fabric_outputs [get_ports [concat {ahb_rdata ahb_readyout ahb_resp} $fabric_scan_out]]

set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs
