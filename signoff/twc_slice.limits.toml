# twc_slice: one of the six hardened slice partitions of Ohrid-TWC.
# Port budgets of the partition are derived from the top and kept in the project.

kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000 cells

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M6"                   # slices route on M1 to M6

[power]
macro_mw.fakeram_256x64 = 3.0      # each SRAM counts as 3 mW for IR analysis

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
