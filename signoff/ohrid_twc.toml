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
output_ns = [0.0, 0.266]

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

# The slices are simulated as their synthesized netlists, which the slice's
# equivalence check ties to its routed one. Their RTL's assertions are gated
# by the slice's reset register alone and fire from random starts (run A2).
[[macro]]
name  = "twc_slice"
lef   = "build/twc_slice/twc_slice.lef"
gds   = "build/twc_slice/8_finish.gds"
model = "build/twc_slice/1_synth.v"
lib   = { slow = "build/twc_slice/twc_slice_SS.lib", typical = "build/twc_slice/twc_slice_TT.lib", fast = "build/twc_slice/twc_slice_FF.lib" }

# Structure
[[allow]]
what   = "constant_output"
names  = ["apb_pslverr"]
reason = "every register access completes without an error response"

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "bursts start on 32-byte beat boundaries"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are at most 16 beats long"

[[allow]]
what   = "constant_output"
names  = [
  "axis_tdata[384]", "axis_tdata[385]", "axis_tdata[386]", "axis_tdata[387]",
  "axis_tdata[388]", "axis_tdata[389]", "axis_tdata[390]", "axis_tdata[391]",
  "axis_tdata[392]", "axis_tdata[393]", "axis_tdata[394]", "axis_tdata[395]",
  "axis_tdata[396]", "axis_tdata[397]", "axis_tdata[398]", "axis_tdata[399]",
  "axis_tdata[400]", "axis_tdata[401]", "axis_tdata[402]", "axis_tdata[403]",
  "axis_tdata[404]", "axis_tdata[405]", "axis_tdata[406]", "axis_tdata[407]",
  "axis_tdata[408]", "axis_tdata[409]", "axis_tdata[410]", "axis_tdata[411]",
  "axis_tdata[412]", "axis_tdata[413]", "axis_tdata[414]", "axis_tdata[415]",
  "axis_tdata[416]", "axis_tdata[417]", "axis_tdata[418]", "axis_tdata[419]",
  "axis_tdata[420]", "axis_tdata[421]", "axis_tdata[422]", "axis_tdata[423]",
  "axis_tdata[424]", "axis_tdata[425]", "axis_tdata[426]", "axis_tdata[427]",
  "axis_tdata[428]", "axis_tdata[429]", "axis_tdata[430]", "axis_tdata[431]",
  "axis_tdata[432]", "axis_tdata[433]", "axis_tdata[434]", "axis_tdata[435]",
  "axis_tdata[436]", "axis_tdata[437]", "axis_tdata[438]", "axis_tdata[439]",
  "axis_tdata[440]", "axis_tdata[441]", "axis_tdata[442]", "axis_tdata[443]",
  "axis_tdata[444]", "axis_tdata[445]", "axis_tdata[446]", "axis_tdata[447]",
  "axis_tdata[448]", "axis_tdata[449]", "axis_tdata[450]", "axis_tdata[451]",
  "axis_tdata[452]", "axis_tdata[453]", "axis_tdata[454]", "axis_tdata[455]",
  "axis_tdata[456]", "axis_tdata[457]", "axis_tdata[458]", "axis_tdata[459]",
  "axis_tdata[460]", "axis_tdata[461]", "axis_tdata[462]", "axis_tdata[463]",
  "axis_tdata[464]", "axis_tdata[465]", "axis_tdata[466]", "axis_tdata[467]",
  "axis_tdata[468]", "axis_tdata[469]", "axis_tdata[470]", "axis_tdata[471]",
  "axis_tdata[472]", "axis_tdata[473]", "axis_tdata[474]", "axis_tdata[475]",
  "axis_tdata[476]", "axis_tdata[477]", "axis_tdata[478]", "axis_tdata[479]",
  "axis_tdata[480]", "axis_tdata[481]", "axis_tdata[482]", "axis_tdata[483]",
  "axis_tdata[484]", "axis_tdata[485]", "axis_tdata[486]", "axis_tdata[487]",
  "axis_tdata[488]", "axis_tdata[489]", "axis_tdata[490]", "axis_tdata[491]",
  "axis_tdata[492]", "axis_tdata[493]", "axis_tdata[494]", "axis_tdata[495]",
  "axis_tdata[496]", "axis_tdata[497]", "axis_tdata[498]", "axis_tdata[499]",
  "axis_tdata[500]", "axis_tdata[501]", "axis_tdata[502]", "axis_tdata[503]",
  "axis_tdata[504]", "axis_tdata[505]", "axis_tdata[506]", "axis_tdata[507]",
  "axis_tdata[508]", "axis_tdata[509]", "axis_tdata[510]", "axis_tdata[511]",
  "axis_tkeep[48]", "axis_tkeep[49]", "axis_tkeep[50]", "axis_tkeep[51]",
  "axis_tkeep[52]", "axis_tkeep[53]", "axis_tkeep[54]", "axis_tkeep[55]",
  "axis_tkeep[56]", "axis_tkeep[57]", "axis_tkeep[58]", "axis_tkeep[59]",
  "axis_tkeep[60]", "axis_tkeep[61]", "axis_tkeep[62]", "axis_tkeep[63]",
  "axis_tuser[6]", "axis_tuser[7]", "axis_tuser[14]", "axis_tuser[15]"
]
reason = "the stream carries eight lanes and six slices fill lanes 0 to 5, so lanes 6 and 7 stay empty with their keep bits low"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "the fetch engine counts the beats of each burst itself, and an assertion in its RTL compares axi_rlast with that count"

# Crossings
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_apb_n"]
to     = ["u_axi_port_enable.enable", "u_stream_port_enable.enable", "u_apb_port_enable.enable"]
reason = "the reset pins clear the port enables at once, and release meets a low D input, because each enable loads its domain's reset tree leaf, which releases cycles later"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
reason = "asynchronous assertion clears the reset synchronizers and the port enables, and release is synchronized in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.source_request", "u_config_crossing.dest_acknowledge",
          "u_status_crossing.source_request", "u_status_crossing.dest_acknowledge"]
reason = "request and acknowledge levels of the configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_port_enable.enable", "u_axi_port_enable.enable"]
reason = "each domain's port enable reaches the other domain as an activity level"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.hold_data", "u_status_crossing.hold_data"]
to     = ["u_config_crossing.dest_data", "u_status_crossing.dest_data"]
reason = "held stable from request to acknowledge, and captured on the synchronized request"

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
