# ============================================================================
# rat_slice.shift.sdc  Slice constraints in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: scan enable held high, so every flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rat_slice.common.sdc]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
