set bank_corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/3_place.odb
read_sdc $constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# clock wires
# The platform estimates clock wires at about 51 ohm/um, while the tree is routed on the upper
# layers. Estimating them as M5 (about 19 ohm/um) keeps the builder from padding the tree.
set_wire_rc -clock -layer M5

# macros off the clock net
# The builder would put the SRAMs on a tree of their own, clocked well before the registers that
# feed them, which costs hold buffers at every macro input. They are taken off the clock net and
# hung on the register tree once it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    error "[$inst getName]/clk is not on the clock net"
  }
  $iterm disconnect
  lappend macro_clocks $iterm
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# tree
# One strong buffer throughout keeps the edges sharp at the register pins, where sign-off allows
# 60 ps at the typical corner. The skew bound keeps the port registers near the mean arrival, which
# the port budgets count from.
set tree_buffer BUFx12_ASAP7_75t_L
build_clock_tree 50 25 -buf_list $tree_buffer -root_buf $tree_buffer
estimate_parasitics -placement
repair_clock_nets

# macros on the register tree
# Each SRAM clock pin gets a buffer of its own at the edge of the rows nearest to it, fed from two
# levels above the leaf buffer that stands nearest. The macros are then clocked a little ahead of
# their registers, which covers most of the 50 ps of hold at their inputs and gives the read paths
# the time that the write paths, with their slack, can spare.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}
# Only leaves whose way up to the clock port passes buffers alone qualify, so that no macro is
# clocked behind a clock gate.
proc ungated {net} {
  set port_net [[ord::get_db_block] findNet clk]
  while {$net ne $port_net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [input_net $driver]
  }
  return 1
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![ungated $net]} continue
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $driver
      break
    }
  }
}
if {![llength $leaves]} {
  error "the clock tree has no buffered leaf net"
}

set db [ord::get_db]
set columns_right 0
foreach iterm $macro_clocks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    set columns_right [expr {max($columns_right, [[$inst getBBox] xMax])}]
  }
}
set rows_left [expr {$columns_right + round(2.5 * $dbu)}]
set index 0
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] -> x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  set source [input_net [lindex $nearest 1]]
  set above [driver_of $source]
  if {$above ne "" && [string match BUF* [[$above getMaster] getName]]} {
    set source [input_net $above]
  }

  set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {max($x, $rows_left)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on %s from %s" [[$iterm getInst] getName] [$buffer getName] [$source getName]]
  incr index
}
global_connect
detailed_placement

# tree balance
# The 64 gates of the replacement state leave their branches apart by up to 80 ps at the fast
# corner, and the scan chains, stitched by location, run across them: the first tree took over
# 1,000 hold buffers on scan inputs alone. The tree is evened out before repair.
estimate_parasitics -placement
even_clock_tree 20 4

# scan order by clock leaf
set scan_chains $::env(BANK_SCAN_CHAINS)
source flow/scan_reorder.tcl

# tree as built
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
foreach corner $bank_corners {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_clock_latency -include_internal_latency -digits 1 > $reports/4_cts_latency.txt

# port budgets behind the tree
# With the tree built, the constraints are read again so that the port delays count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup and hold repair at both corners
# Setup keeps the 130 ps of placement for the replacement loop. The SRAM inputs need 50 ps of hold
# at every corner, and the margin of 10 ps covers the few picoseconds that hold inside the bank
# loses when the slice is timed flat.
repair_timing -setup -setup_margin 130 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_constraints

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/4_cts_hold.txt
foreach corner $bank_corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $bank_corners {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_design_area
report_cell_usage > $reports/4_cts_cells.txt
save_stage 4_cts
