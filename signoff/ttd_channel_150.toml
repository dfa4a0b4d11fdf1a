include = ["signoff/ttd_channel.limits.toml", "signoff/ttd_channel_common.toml", "signoff/ttd_channel_modes_150.toml"]
# The 150 MHz grade runs the testbench at its own periods, from a copy of the locked bench that
# scripts/grade_bench.py writes (tests/bench/ttd_tile_tb_150.sv), so that power is taken at the grade.
design = "designs/ttd_channel_150.json"

# The 150 MHz grade: pclk_w at 6.667 ns and sclk at 10.0 ns in mode W at most, so that a run at the
# specification's periods fails here
[[goal]]
figure = "period_pclk_ns"
max = 6.667

[[goal]]
figure = "period_sclk_ns"
max = 10.0

# Release 4.0: sign-off power in mode W at the typical corner on the whole workload run, at most
# release 3.0's at the grade
[[goal]]
figure = "power_mw"
max = 46.43

[files]
synth = "build/ttd_channel/synth.v"
def = "build/ttd_channel/final.def"
gds = "build/ttd_channel/final.gds"
