# Modes of the tile at the specification's grade, pclk_w at 133.33 MHz
# Every mode sets all four periods, so that none is left to the environment of the run.

[[mode]]
name = "w"
sdc = ["constraints/ttd_tile_w.sdc"]
vars = { PCLK_W_PERIOD = "7.5", PCLK_N_PERIOD = "11.25", SCLK_W_PERIOD = "11.25", SCLK_N_PERIOD = "16.875" }

[[mode]]
name = "n"
sdc = ["constraints/ttd_tile_n.sdc"]
vars = { PCLK_W_PERIOD = "7.5", PCLK_N_PERIOD = "11.25", SCLK_W_PERIOD = "11.25", SCLK_N_PERIOD = "16.875" }

[[mode]]
name = "shift"
sdc = ["constraints/ttd_tile_shift.sdc"]
vars = { PCLK_W_PERIOD = "7.5", PCLK_N_PERIOD = "11.25", SCLK_W_PERIOD = "11.25", SCLK_N_PERIOD = "16.875" }
