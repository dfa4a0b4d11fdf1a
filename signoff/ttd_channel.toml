include = ["signoff/ttd_channel.limits.toml", "signoff/ttd_channel_common.toml"]
design = "designs/ttd_channel.json"

[files]
synth = "build/ttd_channel/synth.v"
def = "build/ttd_channel/final.def"
gds = "build/ttd_channel/final.gds"
