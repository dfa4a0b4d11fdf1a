include = ["signoff/ttd_tile.limits.toml", "signoff/ttd_tile_common.toml", "signoff/ttd_tile_modes.toml"]

design = "design.json"

# Timing views of the placed channel. An early run before the channel is placed passes them empty with -D.
[vars]
channel_run = "ttd_channel"
channel_slow = "build/ttd_tile/abstracts/ttd_channel_slow.lib"
channel_typical = "build/ttd_tile/abstracts/ttd_channel_typ.lib"
channel_fast = "build/ttd_tile/abstracts/ttd_channel_fast.lib"

# Release 4.0: sign-off power in mode W at the typical corner on the whole workload run, at most
# release 3.0's at the grade
[[goal]]
figure = "power_mw"
max = 202.20

[files]
synth = "build/ttd_tile/synth.v"
def = "build/ttd_tile/final.def"
gds = "build/ttd_tile/final.gds"
