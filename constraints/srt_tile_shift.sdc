#------------------------------------------------------------------------------
# srt_tile_shift.sdc  Scan shift mode of the sort tile
#------------------------------------------------------------------------------

set mode shift
source [file join [file dirname [info script]] srt_tile.sdc]
