# ------------------------------------------------------------------------------
# top_shift_hold.tcl: shift mode's view for the top's hold repair
# ------------------------------------------------------------------------------

# Shift mode's view for hold repair: the scan enable free and timed from the
# registers' mean arrival of each clock, as the shift constraints time it.
# The functional constraints hold it low by case analysis. With it free, the
# scan flops' scan inputs are timed as well, so hold repair sees the scan hops.
proc shift_hold_view {on} {
  set port [get_ports scan_en]
  if {$on} {
    unset_case_analysis $port
    set core_reference [at_mean_arrival clk_core]
    set apb_reference  [at_mean_arrival clk_apb]
    set_input_delay {*}$core_reference -max 0 $port
    set_input_delay {*}$core_reference -min 0 $port
    set_input_delay {*}$apb_reference  -max 0 -add_delay $port
    set_input_delay {*}$apb_reference  -min 0 -add_delay $port
    # As in shift mode, the enable's delay against the other clock makes no
    # hold check between the asynchronous clocks. The pair stays without one
    # for the rest of the session; the crossings' registers have none anyway.
    set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
  } else {
    set_case_analysis 0 $port
  }
}
