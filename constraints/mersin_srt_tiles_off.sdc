#------------------------------------------------------------------------------
# mersin_srt_tiles_off.sdc  Top with the tiles powered off
#------------------------------------------------------------------------------

set mode tiles_off
source [file join [file dirname [info script]] mersin_srt.sdc]
