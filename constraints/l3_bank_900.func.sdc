set clock_period 1111
set scan_enable 0
source [file join [file dirname [info script]] l3_bank.sdc]
