# ------------------------------------------------------------------------------
# ohrid_twc_shift.sdc: scan-shift constraints of the top level
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Both clocks run at 100 MHz for shift, and scan_en is timed as an input, so
# capture cycles are timed too.

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM model has only a typical view, so it takes twice the derate wherever
# it is read as a cell of this level.
foreach sram [get_lib_cells -quiet */fakeram_256x64] {
  set_timing_derate -early 0.90 -cell_delay $sram
  set_timing_derate -late  1.10 -cell_delay $sram
}

# ------------------------------------------------------------------------------
# clk_core ports
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers once the tree
# is built, so the neighbours must see their clock at that same arrival.
set core_reference [at_mean_arrival clk_core]

# Functional ports keep their budgets at the slower shift clock.

# AXI4 read master
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rid axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid axi_araddr[*] axi_arlen[*] axi_rready}]
set_input_delay  {*}$core_reference -max 400 $axi_inputs
set_input_delay  {*}$core_reference -min 0   $axi_inputs
set_output_delay {*}$core_reference -max 400 $axi_outputs
set_output_delay {*}$core_reference -min 0   $axi_outputs

# AXI4-Stream master
set stream_inputs  [get_ports axis_tready]
set stream_outputs [get_ports {axis_tvalid axis_tdata[*] axis_tkeep[*] axis_tuser[*]}]
set_input_delay  {*}$core_reference -max 320 $stream_inputs
set_input_delay  {*}$core_reference -min 0   $stream_inputs
set_output_delay {*}$core_reference -max 320 $stream_outputs
set_output_delay {*}$core_reference -min 0   $stream_outputs

# ------------------------------------------------------------------------------
# clk_apb ports
# ------------------------------------------------------------------------------

set apb_reference [at_mean_arrival clk_apb]

# APB3 slave and interrupt
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb_reference -max 5000 $apb_inputs
set_input_delay  {*}$apb_reference -min 0    $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains of the slices and the top's core logic come first, the clk_apb chain
# is the last bit. Each port is timed against its chain's clock.
set chain_count [llength [get_ports scan_in*]]
set apb_chain   [expr {$chain_count - 1}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_reference -max 3000 $core_scan_inputs
set_input_delay  {*}$core_reference -min 0    $core_scan_inputs
set_output_delay {*}$core_reference -max 3000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0    $core_scan_outputs
set_input_delay  {*}$apb_reference  -max 3000 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay  {*}$apb_reference  -min 0    [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_reference  -max 3000 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_reference  -min 0    [get_ports "scan_out\[$apb_chain\]"]

# scan_en reaches flops and clock gates of both domains
set_input_delay {*}$core_reference -max 3000 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0    [get_ports scan_en]
set_input_delay {*}$apb_reference  -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_reference  -min 0    -add_delay [get_ports scan_en]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only the reset synchronizers
# and the port-enable flops, whose clears act at once. One core period bounds
# their spread, so that every port enable falls within the cycle of assertion.
# Release is timed by the synchronizers, so the pins keep no hold check. The
# zero input delays only name each reset's domain. They take no reference pin,
# because the bound ignores clock latency at capture and would otherwise lose
# the mean register arrival at launch.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_apb  0 [get_ports rst_apb_n]
set_max_delay -ignore_clock_latency 888 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 888 -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ------------------------------------------------------------------------------

# The functional bound of one core period is kept, because the wires are the
# ones that functional mode times. Hold is meaningless between the asynchronous
# clocks.
# The bounds name the registers of each domain, not the clocks, so that a port
# timed against one clock (scan_en) is not taken for a crossing.
set apb_registers  [all_registers -clock clk_apb]
set core_registers [all_registers -clock clk_core]
set_max_delay -ignore_clock_latency 888 -from $apb_registers -to $core_registers
set_false_path -hold -from $apb_registers -to $core_registers
set_max_delay -ignore_clock_latency 888 -from $core_registers -to $apb_registers
set_false_path -hold -from $core_registers -to $apb_registers

# scan_en is timed against each clock for that clock's registers. Its delay
# against the other clock made an asynchronous hold check (-468 ps at the
# slices' reset stages, run V2), which the clock pair takes no more than the
# register crossings above do.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
