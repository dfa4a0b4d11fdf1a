# Tile, scan shift

set mode shift

source [file join [file dirname [info script]] ttd_tile_common.sdc]
