# lupine_sar: the top, with eight lupine_port partitions as hardened blocks
kind = "block"
kit = "asap7"
cells = 40000                      # twice the planned 20,000 of the top's own
related_clocks = [["core_clk", "cfg_clk"]]   # one PLL, 2:1, rising edges aligned

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.7778                 # 562.5 MHz
uncertainty_ns = [0.008, 0.053]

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

[[timing.port]]
name = "fab_*"                     # fabric links and frame sync, core_clk
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lrx*"                      # ingress framer buses, line_clk of each port
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ltx*"                      # egress framer buses, line_clk of each port
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"                     # AXI4-Lite, cfg_clk
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0                  # top share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

[[goal]]
figure = "bench_port_gbps"         # lowest port, either direction, full ODU4 offered, no loss
min = 104.7                        # line bus 818.7 MHz x 128 b = 104.79 Gb/s
