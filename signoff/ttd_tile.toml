include = ["signoff/ttd_tile.limits.toml", "signoff/ttd_tile_common.toml"]

design = "design.json"

# Timing views of the placed channel. An early run before the channel is placed passes them empty with -D.
[vars]
channel_slow = "build/ttd_tile/abstracts/ttd_channel_slow.lib"
channel_typical = "build/ttd_tile/abstracts/ttd_channel_typ.lib"
channel_fast = "build/ttd_tile/abstracts/ttd_channel_fast.lib"

[files]
synth = "build/ttd_tile/synth.v"
def = "build/ttd_tile/final.def"
gds = "build/ttd_tile/final.gds"
