include = ["signoff/ttd_channel.limits.toml", "signoff/ttd_channel_common.toml", "signoff/ttd_channel_modes_150.toml"]
name = "ttd_channel_150_budget_w_fast"

# Power at the 150 MHz grade for the chip's budget in mode W at the fast corner, run with --only power
# The 150 MHz grade runs the testbench at its own periods, from a copy of the locked bench that
# scripts/grade_bench.py writes (tests/bench/ttd_tile_tb_150.sv), so that power is taken at the grade.
design = "designs/ttd_channel_150.json"

[power]
mode = "w"
corner = "fast_1p32V_m40C"

[files]
synth = "build/ttd_channel/synth.v"
def = "build/ttd_channel/final.def"
gds = "build/ttd_channel/final.gds"
