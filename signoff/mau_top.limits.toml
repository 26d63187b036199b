# Dual-issue match-action pipeline top with the issue scoreboard, replay queues and ring node

kind = "block"
kit = "asap7"
cells = 28000                  # ceiling at twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each partition holds 1%

[routing]
top_layer = "M7"               # the top routes signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram7_64x256 = 4.0     # every SRAM macro counts at 4 mW for the drop

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# SCAN SHIFT, BOTH CLOCK PORTS AT 100 MHZ
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# OUTLINE AT RTL FREEZE: 636.336 x 212.220 um for the base revision; the strip revision lies inside it
[[goal]]
figure = "die_area_um2"
max = 135050

# THROUGHPUT AND LATENCY FROM THE SUSTAINED WORKLOAD RUN
[[goal]]
figure = "bench_vectors_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 48
