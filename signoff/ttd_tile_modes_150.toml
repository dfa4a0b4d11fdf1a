# Modes of the tile at the 150 MHz grade
# Every mode sets all four periods, so that none is left to the environment of the run.

[[mode]]
name = "w"
sdc = ["constraints/ttd_tile_w.sdc"]
vars = { PCLK_W_PERIOD = "6.667", PCLK_N_PERIOD = "10.0", SCLK_W_PERIOD = "10.0", SCLK_N_PERIOD = "15.0" }

[[mode]]
name = "n"
sdc = ["constraints/ttd_tile_n.sdc"]
vars = { PCLK_W_PERIOD = "6.667", PCLK_N_PERIOD = "10.0", SCLK_W_PERIOD = "10.0", SCLK_N_PERIOD = "15.0" }

[[mode]]
name = "shift"
sdc = ["constraints/ttd_tile_shift.sdc"]
vars = { PCLK_W_PERIOD = "6.667", PCLK_N_PERIOD = "10.0", SCLK_W_PERIOD = "10.0", SCLK_N_PERIOD = "15.0" }
