# ccu_top: the top level, with eight ccu_port partitions and 24 SRAMs
kind = "block"
kit = "asap7"
cells = 74000                      # ceiling: twice the planned 37,000 cells of the top's own logic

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
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan_clk, 100 MHz, drives every domain in shift
uncertainty_ns = [0.010, 0.030]

# port budgets, from the mean clock arrival at the registers

[[timing.port]]
name = ["pcs*_rx_valid", "pcs*_rx_data*", "pcs*_rx_side*", "pcs*_rx_lanes*"]
modes = ["func"]
input_ns = [0.100, 0.450]

[[timing.port]]
name = ["pcs*_tx_credit*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["xbar*", "drain*"]
modes = ["func"]
input_ns = [0.040, 0.330]          # the ready inputs
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cong_vec*"]
modes = ["func"]
input_ns = [0.060, 0.370]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; each partition takes 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x32 = 1.5 }

# throughput: all eight ports parking at line rate (4.63 flits a core cycle offered) while both drain streams run

[[goal]]
figure = "bench_park_per_kcycle"
min = 4600

[[goal]]
figure = "bench_drain_per_kcycle"
min = 2000
