include = ["signoff/ttd_channel.limits.toml", "signoff/ttd_channel_common.toml", "signoff/ttd_channel_modes_150.toml"]
name = "ttd_channel_150_budget_n_typ"

# Power at the 150 MHz grade for the chip's budget in mode N at the typ corner, run with --only power
# The 150 MHz grade runs the testbench at its own periods, from a copy of the locked bench that
# scripts/grade_bench.py writes (tests/bench/ttd_tile_tb_150.sv), so that power is taken at the grade.
design = "designs/ttd_channel_150.json"

[power]
mode = "n"
corner = "typ_1p20V_25C"
# The bench's stream in mode N, with both clocks at their mode N periods
workload = "test=mode_n"

[files]
synth = "build/ttd_channel/synth.v"
def = "build/ttd_channel/final.def"
gds = "build/ttd_channel/final.gds"
