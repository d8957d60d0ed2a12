# Lahn-MSL top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 2.0

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.853333
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["cfg_clk*"]
modes = ["func"]
period_ns = 1.706666
uncertainty_ns = [0.008, 0.052]

[[timing.clock]]
name = ["tx_clk*"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.038]

# Recovered lane clocks, timed at +100 ppm
[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.279872
uncertainty_ns = [0.008, 0.038]

# Clocks, scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Port budgets, functional mode
[[timing.port]]
name = ["rtr_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_tx_blocks_per_cycle"
min = 5.33

[[goal]]
figure = "bench_rx_blocks_per_cycle"
min = 5.33

# Outline at RTL freeze: the partition row, two SRAM rows at their own pitch
# with channels of at most 12 um, and the north and west bands
[[goal]]
figure = "die_area_um2"
max = 99000.0
