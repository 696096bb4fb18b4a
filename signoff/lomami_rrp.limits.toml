kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 1.0               # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rresp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["atomic_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# POWER
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 4.0, fakeram_256x128 = 6.0 }

# ROUTING
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# GOALS
[[goal]]
figure = "macro_area_um2"        # 6 x 256x128 and 16 x 256x64
min = 19662.0

[[goal]]
figure = "bench_tx_gbps"
min = 512.0

[[goal]]
figure = "bench_max_ack_latency_cycles"
max = 14.0

# OUTLINE
[[goal]]
figure = "die_area_um2"          # fixed at RTL freeze: die 405.432 x 204.12 um
min = 82756.0
max = 82758.0
