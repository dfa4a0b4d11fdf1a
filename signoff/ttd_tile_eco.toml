include = ["signoff/ttd_tile.limits.toml", "signoff/ttd_tile_common.toml"]
name = "ttd_tile"

# Release 1.1, a metal-only change of the routed release 1.0.1 tile
design = "designs/ttd_tile_1.1.json"

# Timing views of the routed channel, which the change leaves as it is
[vars]
channel_slow = "build/ttd_tile/abstracts/ttd_channel_slow.lib"
channel_typical = "build/ttd_tile/abstracts/ttd_channel_typ.lib"
channel_fast = "build/ttd_tile/abstracts/ttd_channel_fast.lib"

# The changed layout, and the patched RTL synthesized as its reference
[files]
synth = "build/eco/ttd_tile/synth.v"
def = "build/eco/ttd_tile/final.def"
gds = "build/eco/ttd_tile/final.gds"

# The change rewires spare cells, so every cell, the pins and the outline stay as in release 1.0.1.
# It may use Metal1 to Metal5 and their vias. The command's layers are those held unchanged, so they
# name the rest: TopMetal1, which the tile's signals may use but the change does not, and the grid above.
[frozen]
start = "build/ttd_tile/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
