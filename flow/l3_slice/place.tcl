source [file join [file dirname [info script]] libraries.tcl]

set results $::env(SLICE_RESULTS)
set reports $::env(SLICE_REPORTS)
read_db $results/3_pins.odb
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
source [file join [file dirname [info script]] scan_swap.tcl]

# spine
lassign [spine_bounds] spine_left spine_right

# The port registers of each edge and the two ring stages are held to bands
# across the spine, which only they may use, so a band is sized to its
# registers at a fixed utilization. The storage behind the ports (response
# and writeback FIFOs, write buffer) and the centre units are left to the
# placer. Bands that held them too fenced their logic out, and global
# routing overflowed along the band edges.
set band_utilization 0.25
set band_left [expr {$spine_left + [ord::microns_to_dbu 8.64]}]
set band_right [expr {$spine_right - [ord::microns_to_dbu 8.64]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_members {}

proc hold_to_band {name patterns left right anchor side} {
  set block [ord::get_db_block]
  set members {}
  foreach pattern $patterns {
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        incr count
      }
    }
    if {$count == 0} {
      error "band $name: no instance matches $pattern"
    }
  }
  set area 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set rows [expr {int(ceil($area / $::band_utilization / ($right - $left) / $::row_height))}]
  set band_height [expr {$rows * $::row_height}]
  switch $side {
    below { set bottom [expr {$anchor - $band_height}] }
    above { set bottom $anchor }
    around { set bottom [expr {$anchor - ($rows / 2) * $::row_height}] }
  }
  set top [expr {$bottom + $band_height}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
    dict set ::band_members [$inst getName] $name
  }
  puts [format "band %s: %d registers, y %.2f to %.2f um" $name [llength $members] \
    [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
  return [expr {$side eq "below" ? $bottom : $top}]
}

# ring bands
# Ring stage 1 sits a third of the way down and stage 2 two thirds, so that
# the segment crosses the slice in three equal hops, each right under the
# ring's pins.
set ring_left [$die xMax]
set ring_right [$die xMin]
foreach term [$block getBTerms] {
  if {![string match ring_in* [$term getName]]} continue
  set ring_left [expr {min($ring_left, [[$term getBBox] xMin])}]
  set ring_right [expr {max($ring_right, [[$term getBBox] xMax])}]
}
set third [expr {[$die dy] / 3}]
set third [expr {$third - $third % $row_height}]
hold_to_band ring_one {u_ring.stage_one*} $ring_left $ring_right [expr {2 * $third}] around
hold_to_band ring_two {u_ring.stage_two*} $ring_left $ring_right $third around

# north edge
# The response output registers and the request input sit at the north edge
# by their ports.
set edge [$die yMax]
set edge [hold_to_band response {u_rsp_out.rsp_* u_rsp_out.*_select* u_rsp_out.stored*} \
  $band_left $band_right $edge below]
set edge [hold_to_band request {u_req_in.*} $band_left $band_right $edge below]

# south edge
# Fill staging, the writeback output registers and the miss port sit at the
# south edge by their ports, with the reset's port register. The band starts
# 16 rows up, which leaves the vertical tracks of the pin row to the port
# wires; on the pin row itself it overflowed the global route.
set edge [expr {[$die yMin] + 16 * $row_height}]
hold_to_band memory {u_fill_in.* u_wb_out.wb_* u_wb_out.*_select* u_wb_out.stored* u_miss_out.* u_reset.port*} \
  $band_left $band_right $edge above

# routing layers
# M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
# The spine's cells fill about a sixth of it, and a low target density
# spreads them over the spine instead of crowding them at the bands.
global_placement -timing_driven -routability_driven -density 0.45
source [file join [file dirname [info script]] scan_stitch.tcl]

# scan enable tree
# scan_en is under case analysis, which port buffering passes over, so it gets its buffer by
# hand near its pin, and electrical repair then builds the tree behind it to the 12,000 scan
# flops of the spine.
set scan_pin [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_enable_buffer \
  -location [list [ord::dbu_to_microns [$scan_pin xMin]] [expr {[ord::dbu_to_microns [$scan_pin yMin]] + 3.0}]]

# electrical and timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup

# input buffers
# Every input must reach a register or a buffer first. Repair buffers the
# long port nets, and the few that still feed logic next to the pins (ready
# and valid inputs into the FIFO and arbiter controls) get a buffer of their
# own, which later repairs keep.
set port_buffers 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
  set net [$term getNet]
  if {$net eq "NULL" || [$term getName] in {clk scan_en}} continue
  set feeds_logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]
      && ![string match BUF* [$master getName]]} {
      set feeds_logic 1
    }
  }
  if {$feeds_logic} {
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name input_buffer]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "input ports buffered: $port_buffers"

# output buffers
# Most outputs leave through the inverter behind their register's QN. A scan output that
# a bank or the last flop of a chain drives over a short wire gets no repair, and gets a
# buffer of its own here.
set port_buffers 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getSigType] ne "SIGNAL"} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && ([$master isBlock] || [$master isSequential])} {
      set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name output_buffer]
      set_dont_touch $buffer
      incr port_buffers
    }
  }
}
puts "output ports buffered: $port_buffers"

# A buffer that repair puts on a register's output joins the register's band,
# though it may stand anywhere along the wire, and legalizing would then drag
# it into the band. Only the registers stay held.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {![dict exists $band_members [$inst getName]]} {
      $group removeInst $inst
    }
  }
}
detailed_placement
check_placement

write_db $results/4_place.odb
write_def $results/4_place.def
write_verilog $results/4_place.v

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
