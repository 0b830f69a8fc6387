# Timing views are written without driving cells, because the timing-model
# writer counts the clock port's driver into every arc.
set port_drivers 0
source [file join [file dirname [info script]] l3_slice_900.func.sdc]
