include = ["signoff/ttd_tile.limits.toml", "signoff/ttd_tile_common.toml", "signoff/ttd_tile_modes_150.toml"]

# The 150 MHz grade runs the testbench at its own periods, from a copy of the locked bench that
# scripts/grade_bench.py writes (tests/bench/ttd_tile_tb_150.sv), so that power is taken at the grade.
design = "designs/ttd_tile_150.json"

# Timing views of the placed channel. An early run before the channel is placed passes them empty with -D.
[vars]
channel_run = "ttd_channel_150"
channel_slow = "build/ttd_tile/abstracts/ttd_channel_slow.lib"
channel_typical = "build/ttd_tile/abstracts/ttd_channel_typ.lib"
channel_fast = "build/ttd_tile/abstracts/ttd_channel_fast.lib"

# The 150 MHz grade: pclk_w at 6.667 ns and sclk at 10.0 ns in mode W at most, so that a run at the
# specification's periods fails here
[[goal]]
figure = "period_pclk_w_ns"
max = 6.667

[[goal]]
figure = "period_sclk_ns"
max = 10.0

# Release 4.0: sign-off power in mode W at the typical corner on the whole workload run, at most
# release 3.0's at the grade
[[goal]]
figure = "power_mw"
max = 226.67

[files]
synth = "build/ttd_tile/synth.v"
def = "build/ttd_tile/final.def"
gds = "build/ttd_tile/final.gds"
