# ------------------------------------------------------------------------------
# twc_slice_common.sdc: port environment, derates and port groups
# ------------------------------------------------------------------------------
# Units are those of the ASAP7 libraries: ps and fF.

# Port environment
# The slice's timing models are written with undriven_inputs set.
if {![info exists undriven_inputs] || !$undriven_inputs} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Interfaces
set fill_inputs       [get_ports {fill_*}]
set coord_inputs      [get_ports {coord_valid coord_data[*] coord_last}]
set coord_outputs     [get_ports {coord_ready}]
set config_inputs     [get_ports {cfg_* rst_n}]
set window_outputs    [get_ports {window_*}]
set pair_inputs       [get_ports {pair_credit}]
set pair_outputs      [get_ports {pair_valid pair_data[*] pair_first pair_end}]
set scan_inputs       [get_ports {scan_in[*]}]
set scan_enable       [get_ports {scan_en}]
set scan_outputs      [get_ports {scan_out[*]}]

set data_inputs  [concat $fill_inputs $coord_inputs $config_inputs $pair_inputs]
set data_outputs [concat $coord_outputs $window_outputs $pair_outputs]

# Signoff's measure of the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
