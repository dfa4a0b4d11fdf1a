include = ["signoff/ttd_channel.limits.toml", "signoff/ttd_channel_common.toml", "signoff/ttd_channel_modes.toml"]
design = "designs/ttd_channel.json"

# Release 2.0: sign-off power in mode W at the typical corner on the whole workload run, at least
# 15% below release 1.1 (52.13 mW)
[[goal]]
figure = "power_mw"
max = 44.3

[files]
synth = "build/ttd_channel/synth.v"
def = "build/ttd_channel/final.def"
gds = "build/ttd_channel/final.gds"
