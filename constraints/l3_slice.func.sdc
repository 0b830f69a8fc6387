set clock_period 1250
set scan_enable 0
source [file join [file dirname [info script]] l3_slice.sdc]
