include = ["signoff/ttd_tile.limits.toml", "signoff/ttd_tile_common.toml", "signoff/ttd_tile_modes.toml"]

design = "design.json"

# Timing views of the placed channel. An early run before the channel is placed passes them empty with -D.
[vars]
channel_slow = "build/ttd_tile/abstracts/ttd_channel_slow.lib"
channel_typical = "build/ttd_tile/abstracts/ttd_channel_typ.lib"
channel_fast = "build/ttd_tile/abstracts/ttd_channel_fast.lib"

# Release 2.0: sign-off power in mode W at the typical corner on the whole workload run, at least
# 15% below release 1.1 (255.06 mW)
[[goal]]
figure = "power_mw"
max = 216.8

[files]
synth = "build/ttd_tile/synth.v"
def = "build/ttd_tile/final.def"
gds = "build/ttd_tile/final.gds"
