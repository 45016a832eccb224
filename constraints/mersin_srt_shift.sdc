#------------------------------------------------------------------------------
# mersin_srt_shift.sdc  Scan shift mode of the top
#------------------------------------------------------------------------------

set mode shift
source [file join [file dirname [info script]] mersin_srt.sdc]
