# Qarshi-TTD tile, top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[timing]
max_delay_ns = 7.5

# Processing clocks, both running in every functional mode
[[timing.clock]]
name = ["pclk_w"]
modes = ["w", "n", "shift"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk_n"]
modes = ["w", "n", "shift"]
period_ns = 11.25
uncertainty_ns = [0.05, 0.25]

# Sample clock, two thirds of the selected processing clock
[[timing.clock]]
name = ["sclk"]
modes = ["w", "shift"]
period_ns = 11.25
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["sclk"]
modes = ["n"]
period_ns = 16.875
uncertainty_ns = [0.05, 0.35]

# Test clock
[[timing.clock]]
name = ["tck"]
modes = ["w", "n", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# West: element streams from the converter interface
[[timing.port]]
name = ["elem*"]
modes = ["w", "n"]
input_ns = [0.5, 4.5]

# West: cascade input and block strobe from the chip-to-chip receiver
[[timing.port]]
name = ["casc_in_*"]
modes = ["w", "n"]
input_ns = [0.5, 5.5]

# East: cascade output to the transmitter
[[timing.port]]
name = ["casc_out_*"]
modes = ["w", "n"]
output_ns = [0.0, 5.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Throughput, one output sample per sample clock
[[goal]]
figure = "bench_samples_per_sclk"
min = 1.0

# Latency, one fixed figure in both modes
[[goal]]
figure = "bench_latency_w_sclk"
max = 192

[[goal]]
figure = "bench_latency_n_sclk"
max = 192

[[goal]]
figure = "latency_mode_difference_sclk"
value = "bench_latency_n_sclk - bench_latency_w_sclk"
min = 0
max = 0

# Outline at RTL freeze, 3254.88 x 2169.72 um from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7062200
