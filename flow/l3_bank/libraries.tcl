set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set build $::env(BANK_BUILD)
set constraints $::env(BANK_SDC)

# slow corner
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $library/$macro.lib
}

proc read_layouts {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
}

# Every port and register pin must be timed.
proc check_constraints {} {
  with_output_to_variable text {
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  if {[string trim $text] ne ""} {
    puts $text
    error "the constraints leave paths untimed"
  }
}

# barred cells
# Flops and clock gates that the flow adds or resizes stay LVT, as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
