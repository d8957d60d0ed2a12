# Lahn-MSL section partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.853333
uncertainty_ns = [0.008, 0.026]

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

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Outline at RTL freeze: 34.56 x 99.36 um, the 1:3 partition at 58% starting
# utilization
[[goal]]
figure = "die_area_um2"
max = 3434.0
