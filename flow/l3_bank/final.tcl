source [file join [file dirname [info script]] libraries.tcl]
read_db $build/5_2_route.odb
read_sdc $constraints

# fill
# Every gap in the rows gets a filler or a decap cell, and the taps stay where they are. Each
# threshold voltage has its own fillers, since a gap takes the implant of the cells beside it.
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
