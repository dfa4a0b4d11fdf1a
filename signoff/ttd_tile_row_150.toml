include = ["signoff/ttd_tile.limits.toml", "signoff/ttd_tile_common.toml", "signoff/ttd_tile_modes_150.toml"]

# Release 4.1, the row header, as a functional change of the routed release 4.0.1 tile, at the 150 MHz
# grade, whose testbench copy runs at the grade's periods (tests/bench/ttd_tile_tb_150.sv)
design = "designs/ttd_tile_row_150.json"

# Timing views of the channel of release 4.0.1, which the change leaves as it is
[vars]
channel_run = "ttd_channel_150"
channel_slow = "build/ttd_tile/abstracts/ttd_channel_slow.lib"
channel_typical = "build/ttd_tile/abstracts/ttd_channel_typ.lib"
channel_fast = "build/ttd_tile/abstracts/ttd_channel_fast.lib"

# The changed layout, and the patched RTL synthesized as its reference
[files]
synth = "build/ttd_tile_row/synth.v"
def = "build/ttd_tile_row/final.def"
gds = "build/ttd_tile_row/final.gds"

# The change adds two gates on free sites, so every cell, the clock tree, the ports, the pins and
# the outline stay as in release 4.0.1. The fill cells that the gates replace are not compared.
[frozen]
start = "build/ttd_tile/final.def"
keep = ["placement", "clock_tree", "ports", "pins", "outline"]

# The change adds the two gates of the row decode and nothing else
[[goal]]
figure = "cells_added"
max = 2

# Sign-off power in mode W at the typical corner on the whole workload run, at most release 4.0.1's
# (221.672 mW) and what the two gates draw with the loads that their inputs add (under 0.002 mW)
[[goal]]
figure = "power_mw"
max = 221.68

# The 150 MHz grade: pclk_w at 6.667 ns and sclk at 10.0 ns in mode W at most, so that a run at the
# specification's periods fails here
[[goal]]
figure = "period_pclk_w_ns"
max = 6.667

[[goal]]
figure = "period_sclk_ns"
max = 10.0

# Row headers of release 4.1 against the model's vectors, on one tile and on two tiles in series
[[extra_bench]]
top = "ttd_row_header_tb"
files = ["tb/ttd_tb_pkg.sv", "tests/bench/ttd_row_header_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+case=row_headers +seed=1", "+case=row_headers +mode=n +seed=4", "+case=row_reset +seed=2", "+case=row_series +mode=n +seed=3"]
