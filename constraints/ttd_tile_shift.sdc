# Tile, scan shift

set mode shift
set sclk_period 11.25

source [file join [file dirname [info script]] ttd_tile_common.sdc]
