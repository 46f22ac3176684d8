# ------------------------------------------------------------------------------
# twc_slice_shift.sdc: scan shift mode of the slice
# ------------------------------------------------------------------------------

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ORFS reads a copy of this file from its results folder, so the shared part
# is taken from the checkout when it is not beside the copy.
set common_sdc [file join [file dirname [info script]] twc_slice_common.sdc]
if {![file exists $common_sdc]} {
  set common_sdc [file join $::env(REPO_ROOT) constraints twc_slice_common.sdc]
}
source $common_sdc

# Port budgets
set outside [at_mean_arrival clk_core]

# Scan ports, 3 ns at the top's pins
set_input_delay  {*}$outside -max 3000 [concat $scan_enable $scan_inputs]
set_input_delay  {*}$outside -min 0    [concat $scan_enable $scan_inputs]
set_output_delay {*}$outside -max 3000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# Functional ports keep their 70% share of the slower period.
set_input_delay  {*}$outside -max 7000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 7000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs
