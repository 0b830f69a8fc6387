set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set build $::env(BANK_BUILD)
set constraints $::env(BANK_SDC)

# corners
# A stage reads the slow corner alone unless it names its corners in bank_corners first. With
# several, each gets its own libraries, and the macros' single typical view serves them all.
if {![info exists bank_corners]} {
  set bank_corners slow
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $bank_corners] > 1} {
  define_corners {*}$bank_corners
}

# The timer takes a library name once only, so with several corners each corner reads a copy
# of the macro's view under a name of its own.
proc macro_library {macro corner} {
  global library build bank_corners
  if {[llength $bank_corners] == 1} {
    return $library/$macro.lib
  }
  set channel [open $library/$macro.lib]
  set text [read $channel]
  close $channel
  file mkdir $build/corners
  set copy $build/corners/${macro}_$corner.lib
  set channel [open $copy w]
  puts -nonewline $channel [regsub "library *\\( *$macro *\\)" $text "library (${macro}_$corner)"]
  close $channel
  return $copy
}
foreach corner $bank_corners {
  set tag [dict get $corner_tags $corner]
  set options [expr {[llength $bank_corners] > 1 ? [list -corner $corner] : {}}]

  # The kit ships the fast RVT simple cells twice, as two dates of one library.
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty {*}$options [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$options [glob $library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  }
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty {*}$options [macro_library $macro $corner]
  }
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
