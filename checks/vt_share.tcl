set library $::env(PLATFORM_DIR)/lib/NLDM
set limit 35.0

foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $library/$macro.lib
}

# Counts the top level's standard cells by threshold voltage. Taps, fill and decap cells are
# left out, and so are macros and banks.
proc count_cells {} {
  set counts {L 0 R 0 SL 0}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

set faults 0
proc report_share {name counts} {
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$total == 0} {
    error "$name has no standard cells"
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "%-6s %7d cells: LVT %6d RVT %6d SLVT %6d, SLVT %.1f%% (at most %.0f%%)" $name $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $::limit]
  if {$share > $::limit} {
    incr ::faults
  }
}

# bank
set bank_netlist $::env(VT_BANK_NETLIST)
if {![file exists $bank_netlist]} {
  error "no netlist $bank_netlist"
}
puts "bank netlist $bank_netlist"
read_verilog $bank_netlist
link_design l3_bank
set bank [count_cells]
report_share bank $bank

# slice and flat
# Flat counts the slice's own cells and each bank instance's.
if {[info exists ::env(VT_SLICE_NETLIST)]} {
  set slice_netlist $::env(VT_SLICE_NETLIST)
  if {![file exists $slice_netlist]} {
    error "no netlist $slice_netlist"
  }
  puts "slice netlist $slice_netlist"
  read_verilog $slice_netlist
  link_design l3_slice
  set banks [llength [get_cells -quiet -filter "ref_name == l3_bank" *]]
  if {$banks != 4} {
    error "the slice holds $banks banks"
  }
  set slice [count_cells]
  report_share slice $slice
  set flat {}
  foreach vt {L R SL} {
    dict set flat $vt [expr {[dict get $slice $vt] + $banks * [dict get $bank $vt]}]
  }
  report_share flat $flat
}

if {$faults} {
  error "SLVT share over $limit% at $faults levels"
}
