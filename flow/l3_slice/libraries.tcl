set platform $::env(PLATFORM_DIR)
set library $platform/lib/NLDM
set_thread_count $::env(THREADS)

# layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)

# corners
# A stage reads the slow corner alone unless it names its corners in
# slice_corners first. The bank's view of each corner is a library of its own
# name, so it needs no renamed copy.
if {![info exists slice_corners]} {
  set slice_corners slow
}
set corner_tags {slow SS typical TT fast FF}
set bank_views [dict create slow $::env(BANK_LIB_SLOW)]
if {[info exists ::env(BANK_LIB_TYPICAL)]} {
  dict set bank_views typical $::env(BANK_LIB_TYPICAL)
}
if {[info exists ::env(BANK_LIB_FAST)]} {
  dict set bank_views fast $::env(BANK_LIB_FAST)
}
if {[llength $slice_corners] > 1} {
  define_corners {*}$slice_corners
}

# Stages that repair under the coupling-aware timing read the banks' views written under the
# same timing, so that a path into or out of a bank carries the coupling of both halves.
if {[info exists slice_coupled_banks] && $slice_coupled_banks} {
  foreach corner {slow fast} {
    dict set bank_views $corner $::env(BANK_COUPLED_VIEWS)/l3_bank_$corner.lib
  }
}
foreach corner $slice_corners {
  set tag [dict get $corner_tags $corner]
  set options [expr {[llength $slice_corners] > 1 ? [list -corner $corner] : {}}]

  # The kit ships the fast RVT simple cells twice, as two dates of one library.
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty {*}$options [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$options [glob $library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  }
  read_liberty {*}$options [dict get $bank_views $corner]
}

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

proc save_stage {name} {
  set results $::env(SLICE_RESULTS)
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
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

# Clock pins of the registers that capture the slice's inputs, outside the ring, which has a
# margin of its own.
proc input_capture_clock_pins {} {
  set inputs [get_ports {req_valid req_data[*] rsp_ready miss_ready fill_valid fill_data[*] fill_hdr[*]
    wb_ready rst_n scan_in[*]}]
  set names {}
  foreach end [get_fanout -from $inputs -endpoints_only -flat] {
    set pin [get_pins -quiet [get_full_name $end]]
    if {$pin eq ""} continue
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock ne ""} {
      lappend names [get_full_name $clock]
    }
  }
  set pins [get_pins [lsort -unique $names]]
  puts "input capture clock pins: [llength $pins]"
  return $pins
}
