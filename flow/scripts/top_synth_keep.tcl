# ------------------------------------------------------------------------------
# top_synth_keep.tcl: keep the top's units and stages as modules
# ------------------------------------------------------------------------------

# The SystemVerilog frontend names each elaborated module after its instance
# (twc_fetch_engine$ohrid_twc.u_fetch_engine), so the units are matched by prefix.
foreach unit [concat $::env(TOP_UNITS) $::env(TOP_KEEP_MODULES)] {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
