# lupine_port: the port partition, placed eight times in lupine_sar
kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "line_clk*"
modes = ["func"]
period_ns = 1.2214                 # 818.7 MHz
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.5                  # partition share of the 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"
