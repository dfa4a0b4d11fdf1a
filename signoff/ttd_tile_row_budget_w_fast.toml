include = ["signoff/ttd_tile.limits.toml", "signoff/ttd_tile_common.toml", "signoff/ttd_tile_modes.toml"]
name = "ttd_tile_row_budget_w_fast"

# Release 4.1: power for the chip's budget in mode W at the fast corner, run with --only power.
# The command counts each channel at the power of the channel's last whole run, which a note of the
# run states, so the tile's budget figure is its own part (the total less four times that figure)
# plus four times the channel's budget figure of the same mode, corner and grade.
design = "designs/ttd_tile_row.json"

[power]
mode = "w"
corner = "fast_1p32V_m40C"

[vars]
channel_run = "ttd_channel"
channel_slow = "build/ttd_tile/abstracts/ttd_channel_slow.lib"
channel_typical = "build/ttd_tile/abstracts/ttd_channel_typ.lib"
channel_fast = "build/ttd_tile/abstracts/ttd_channel_fast.lib"

[files]
synth = "build/ttd_tile_row/synth.v"
def = "build/ttd_tile_row/final.def"
gds = "build/ttd_tile_row/final.gds"
