# The port budgets keep their picoseconds at 900 MHz, since the delays outside the slice are
# mostly wire, so the slice gives up the whole 139 ps of the shorter period inside.
set clock_period 1111
set scan_enable 0
source [file join [file dirname [info script]] l3_slice.sdc]
