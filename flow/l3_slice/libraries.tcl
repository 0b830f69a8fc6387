set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)

# slow corner
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $::env(BANK_LIB_SLOW)

# barred cells
# Flops and clock gates that layout adds or resizes stay LVT, as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}

# The spine is the die between the west and the east banks, in database units.
proc spine_bounds {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set left [$die xMin]
  set right [$die xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l3_bank"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set left [expr {max($left, [$box xMax])}]
    } else {
      set right [expr {min($right, [$box xMin])}]
    }
  }
  list $left $right
}
