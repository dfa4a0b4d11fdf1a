# Qarshi-TTD element channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[timing]
max_delay_ns = 7.5

# Processing clock, the selected root of the tile
[[timing.clock]]
name = ["pclk"]
modes = ["w"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["n"]
period_ns = 11.25
uncertainty_ns = [0.05, 0.25]

# Sample clock
[[timing.clock]]
name = ["sclk"]
modes = ["w"]
period_ns = 11.25
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["sclk"]
modes = ["n"]
period_ns = 16.875
uncertainty_ns = [0.05, 0.35]

# Test clock on both roots
[[timing.clock]]
name = ["pclk", "sclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at RTL freeze, 2886.72 x 472.50 um from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1364000
