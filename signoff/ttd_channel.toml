include = ["signoff/ttd_channel.limits.toml", "signoff/ttd_channel_common.toml", "signoff/ttd_channel_modes.toml"]
design = "designs/ttd_channel.json"

# Release 4.0: sign-off power in mode W at the typical corner on the whole workload run, at most
# release 3.0's at the grade
[[goal]]
figure = "power_mw"
max = 41.42

[files]
synth = "build/ttd_channel/synth.v"
def = "build/ttd_channel/final.def"
gds = "build/ttd_channel/final.gds"
