include = ["signoff/ttd_tile.limits.toml", "signoff/ttd_tile_common.toml", "signoff/ttd_tile_modes.toml"]
name = "ttd_tile_budget_n_typ"

# Power for the chip's budget in mode N at the typ corner, run with --only power.
# The command counts each channel at the power of the channel's last whole run, which a note of the
# run states, so the tile's budget figure is its own part (the total less four times that figure)
# plus four times the channel's budget figure of the same mode, corner and grade.
design = "design.json"

[power]
mode = "n"
corner = "typ_1p20V_25C"
# The bench's stream in mode N, with both clocks at their mode N periods
workload = "test=mode_n"

[vars]
channel_run = "ttd_channel"
channel_slow = "build/ttd_tile/abstracts/ttd_channel_slow.lib"
channel_typical = "build/ttd_tile/abstracts/ttd_channel_typ.lib"
channel_fast = "build/ttd_tile/abstracts/ttd_channel_fast.lib"

[files]
synth = "build/ttd_tile/synth.v"
def = "build/ttd_tile/final.def"
gds = "build/ttd_tile/final.gds"
