#------------------------------------------------------------------------------
# mersin_srt_func.sdc  Functional mode of the top
#------------------------------------------------------------------------------

set mode func
source [file join [file dirname [info script]] mersin_srt.sdc]
