# ============================================================================
# rat_slice.func.sdc  Slice constraints in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan enable held low, so every flop takes D and every clock
# gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rat_slice.common.sdc]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Group broadcast from the top's D1 registers, across the die
set_input_delay  {*}$outside -max 575 $group_inputs
set_input_delay  {*}$outside -min 0   $group_inputs

# Restore command and walk steps from flush control
set_input_delay  {*}$outside -max 575 $restore_inputs
set_input_delay  {*}$outside -min 0   $restore_inputs

# Releases steered by the top
set_input_delay  {*}$outside -max 575 $release_inputs
set_input_delay  {*}$outside -min 0   $release_inputs

# Synchronous reset from the top's synchronizer
set_input_delay  {*}$outside -max 575 $reset_input
set_input_delay  {*}$outside -min 0   $reset_input

# Slice number, tied at the top
set_input_delay  {*}$outside -max 575 $tied_inputs
set_input_delay  {*}$outside -min 0   $tied_inputs

# Results and free count, merged down the spine into the top's registers
set_output_delay {*}$outside -max 575 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# Scan ports, which carry data in shift mode only
set_input_delay  {*}$outside -max 575 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 575 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
