include = ["signoff/ttd_tile.limits.toml", "signoff/ttd_tile_common.toml", "signoff/ttd_tile_modes_150.toml"]
name = "ttd_tile_row_150_budget_n_typ"

# Power at the 150 MHz grade for the chip's budget in mode N at the typ corner, run with --only power.
# The command counts each channel at the power of the channel's last whole run, which a note of the
# run states, so the tile's budget figure is its own part (the total less four times that figure)
# plus four times the channel's budget figure of the same mode, corner and grade.
# The 150 MHz grade runs the testbench at its own periods, from a copy of the locked bench that
# scripts/grade_bench.py writes (tests/bench/ttd_tile_tb_150.sv), so that power is taken at the grade.
design = "designs/ttd_tile_row_150.json"

[power]
mode = "n"
corner = "typ_1p20V_25C"
# The bench's stream in mode N, with both clocks at their mode N periods
workload = "test=mode_n"

[vars]
channel_run = "ttd_channel_150"
channel_slow = "build/ttd_tile/abstracts/ttd_channel_slow.lib"
channel_typical = "build/ttd_tile/abstracts/ttd_channel_typ.lib"
channel_fast = "build/ttd_tile/abstracts/ttd_channel_fast.lib"

[files]
synth = "build/ttd_tile_row/synth.v"
def = "build/ttd_tile_row/final.def"
gds = "build/ttd_tile_row/final.gds"
