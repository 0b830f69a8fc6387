source [file join [file dirname [info script]] libraries.tcl]

set results $::env(SLICE_RESULTS)
read_db $results/5_3_route.odb
read_sdc $::env(SLICE_SDC)

# fill
# Every gap in the rows gets a filler or a decap cell, and the taps stay
# where they are. Each threshold voltage has its own fillers, since a gap
# takes the implant of the cells beside it.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 6_final
