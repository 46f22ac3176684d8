# ohrid_twc: the top level of Ohrid-TWC, with six twc_slice partitions.

kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"                   # the top routes on M1 to M7, M8 and M9 carry power

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888                  # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_apb"
modes = ["func", "shift"]
period_ns = 10.0                   # APB at 100 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.400]            # fabric far away
output_ns = [0.0, 0.400]

[[timing.port]]
name = "axis_*"
modes = ["func"]
input_ns = [0.0, 0.320]            # adjacent display pipe
output_ns = [0.0, 0.320]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]             # timed against clk_apb like the APB outputs

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[goal]]
figure = "bench_pairs_per_kcycle"  # from the workload run's FIGURE pairs_per_kcycle, the slowest slice
min = 600                          # 0.6 pairs per cycle per slice, fills and conflicts included
