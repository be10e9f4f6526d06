# ccu_port: the port partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 72000                      # ceiling: twice the planned 36,000 cells as placed

[timing]
max_delay_ns = 0.7407              # crossings and asynchronous inputs: one core period at most

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "*rx_clk"
modes = ["func"]
period_ns = 0.9999                 # 1.0 GHz plus 100 ppm
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*tx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan_clk, 100 MHz, drives every domain in shift
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail; the top takes 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"
