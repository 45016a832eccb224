#------------------------------------------------------------------------------
# srt_tile_func.sdc  Functional mode of the sort tile
#------------------------------------------------------------------------------

set mode func
source [file join [file dirname [info script]] srt_tile.sdc]
