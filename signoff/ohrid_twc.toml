# ------------------------------------------------------------------------------
# ohrid_twc.toml: sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = ["signoff/ohrid_twc.limits.toml", "signoff/ohrid_twc_bumps.toml"]
design  = "designs/ohrid_twc.json"
patience = 6

[files]
synth = "build/ohrid_twc/1_synth.v"
odb   = "build/ohrid_twc/8_finish.odb"
gds   = "build/ohrid_twc/8_finish.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ohrid_twc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ohrid_twc_shift.sdc"]

# Port budgets in the mode that the specification leaves open: the shift-mode
# SDC keeps the functional interface budgets, and the func-mode SDC times the
# scan inputs into their multiplexers with the slice-boundary budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.266]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "twc_slice"
lef  = "build/twc_slice/twc_slice.lef"
gds  = "build/twc_slice/8_finish.gds"
lib  = { slow = "build/twc_slice/twc_slice_SS.lib", typical = "build/twc_slice/twc_slice_TT.lib", fast = "build/twc_slice/twc_slice_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
