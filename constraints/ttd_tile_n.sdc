# Tile, mode N

set mode n

source [file join [file dirname [info script]] ttd_tile_common.sdc]
