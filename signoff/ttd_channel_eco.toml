include = ["signoff/ttd_channel.limits.toml", "signoff/ttd_channel_common.toml"]
name = "ttd_channel"

# Release 1.1: the channel's layout of release 1.0.1, tested by the release 1.1 testbench where it stands in the tile
design = "designs/ttd_channel_1.1.json"

[files]
synth = "build/ttd_channel/synth.v"
def = "build/ttd_channel/final.def"
gds = "build/ttd_channel/final.gds"
