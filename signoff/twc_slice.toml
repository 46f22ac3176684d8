# ------------------------------------------------------------------------------
# twc_slice.toml: sign-off configuration of the slice partition
# ------------------------------------------------------------------------------

include = "signoff/twc_slice.limits.toml"
design  = "designs/twc_slice.json"
patience = 4

[files]
synth = "build/twc_slice/1_synth.v"
odb   = "build/twc_slice/8_finish.odb"
gds   = "build/twc_slice/8_finish.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/twc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/twc_slice_shift.sdc"]

# Port budgets of the partition: every port is registered beside its pin, and the
# slice takes at most 30% of the period, so the top keeps 70% (622 ps in func,
# 7 ns in shift). Scan ports keep the 3 ns of the top's scan ports.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.622]
output_ns = [0.0, 0.622]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# SRAM
[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Configuration inputs that the netlist does not read
[[allow]]
what   = "unread_input"
names  = ["cfg_layer_height[*]"]
reason = "read only by the packet_rows assertion, because the mesh setup clamps every row record to the layer before it reaches a slice"

[[allow]]
what   = "unread_input"
names  = ["cfg_layer_width[12]"]
reason = "the slice keeps the width less one in 12 bits (widths of 1 to 4,096), so the top bit of the width reaches no register"

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
