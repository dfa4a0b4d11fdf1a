# Tile, mode W

set mode w

source [file join [file dirname [info script]] ttd_tile_common.sdc]
