# Tile, mode N

set mode n
set sclk_period 16.875

source [file join [file dirname [info script]] ttd_tile_common.sdc]
