# ------------------------------------------------------------------------------
# twc_slice_func.sdc: functional mode of the slice
# ------------------------------------------------------------------------------

# clk_core
create_clock -name clk_core -period 888 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# Scan is idle in functional mode, so the shift enable is tied off.
set_case_analysis 0 [get_ports scan_en]

# ORFS reads a copy of this file from its results folder, so the shared part
# is taken from the checkout when it is not beside the copy.
set common_sdc [file join [file dirname [info script]] twc_slice_common.sdc]
if {![file exists $common_sdc]} {
  set common_sdc [file join $::env(REPO_ROOT) constraints twc_slice_common.sdc]
}
source $common_sdc

# Port budgets
# Every port is registered beside its pin and the slice owns 30% of the period,
# so the top's 70% (622 ps) counts from the mean arrival at the registers.
set outside [at_mean_arrival clk_core]

# Fill, coordinate, configuration and credit inputs
set_input_delay  {*}$outside -max 622 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs

# Coordinate handshake, window status and pair outputs
set_output_delay {*}$outside -max 622 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs

# Scan chain ends hold the same budget, because they are ordinary flops here.
set_input_delay  {*}$outside -max 622 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 622 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
