source [file join [file dirname [info script]] libraries.tcl]

set results $::env(SLICE_RESULTS)
set reports $::env(SLICE_REPORTS)
read_db $results/3_pins.odb
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# spine
lassign [spine_bounds] spine_left spine_right

# Each unit's registers are held to a band across the spine, which only they
# may use, so a band is sized to its registers at a fixed utilization. The
# rest of the spine stays free for the logic between them, and so do strips
# along the banks for the cells that drive and take the banks' pins.
set band_utilization 0.5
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

# north third
# The response FIFO and the request input sit at the north edge by their
# ports, with the write buffer below them.
set edge [$die yMax]
set edge [hold_to_band response {u_rsp_out.*} $band_left $band_right $edge below]
set edge [hold_to_band request {u_req_in.* u_write_buffer.*} $band_left $band_right $edge below]

# centre third
# The queues, arbiter and counters sit between the two ring stages.
set centre [expr {[$die dy] / 2}]
hold_to_band centre {*u_queue.* *u_fill_queue.* u_arbiter.* u_counters.* u_cfg.*} \
  $band_left $band_right $centre around

# south third
# Fill staging, the writeback FIFO and the miss port sit at the south edge by
# their ports, with the reset's port register.
set edge [$die yMin]
hold_to_band memory {u_fill_in.* u_wb_out.* u_miss_out.* u_reset.port*} $band_left $band_right $edge above

# routing layers
# M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
global_placement -timing_driven -routability_driven -density 0.6

# electrical and timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup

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
