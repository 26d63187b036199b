# Match-action stage partition, hardened once and placed four times in the top

kind = "block"
kit = "asap7"
cells = 48000                  # ceiling at twice the planned 24,000 cells of one partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail; the top holds 2%

[routing]
top_layer = "M6"               # partitions route signals on M1 to M6
top_supply_layer = "M6"        # M7 stays free for the top's wires over the partitions

[power]
macro_mw.fakeram_256x128 = 4.0     # every SRAM macro counts at 4 mW for the drop
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

# CORE CLOCK, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# SCAN SHIFT
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# OUTLINE AT RTL FREEZE: 112.536 x 170.100 um at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 19150
