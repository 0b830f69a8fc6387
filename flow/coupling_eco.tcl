# The 800 MHz part's ECO stages of both levels source this after reading their libraries,
# database, constraints and wire models, with eco_rules (the extraction rules), eco_layers
# (lowest and highest signal layer), eco_signed_off (the signed-off DEF from which changes are
# counted), eco_budget and eco_reports set.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $eco_reports

# Macros, fill, decap and taps are not counted as changes.
proc is_filler {master} {
  regexp {^(FILLER|DECAP|TAPCELL)} $master
}

proc inventory {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler [$master getName]]} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $cells
}

# the signed-off cells, from the COMPONENTS section of a DEF
proc def_cells {file} {
  set channel [open $file]
  set cells {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      set found [[ord::get_db] findMaster $master]
      if {![is_filler $master] && ($found eq "NULL" || ![$found isBlock])} {
        dict set cells $name $master
      }
    }
  }
  close $channel
  if {![dict size $cells]} {
    error "no components read from $file"
  }
  return $cells
}

# timing under coupling
# Setup is judged at the slow corner and hold at the fast one, as the coupling check does.
proc worst_coupled {check} {
  set scene [dict get {max slow min fast} $check]
  set ends [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no timed path for $check"
  }
  get_property [lindex $ends 0] slack
}

# An end fails below the ECO's target slack for setup or hold, which the stage may set above zero
# to keep in hand what a check in sessions of one corner reads otherwise.
if {![info exists eco_target]} {
  set eco_target {max 0 min 0}
}
proc failing_ends {check} {
  set scene [dict get {max slow min fast} $check]
  find_timing_paths -path_delay $check -scenes $scene -slack_max [dict get $::eco_target $check] \
    -group_path_count 100000 -endpoint_path_count 1
}

proc figures {label} {
  set setup [worst_coupled max]
  set hold [worst_coupled min]
  set setup_ends [llength [failing_ends max]]
  set hold_ends [llength [failing_ends min]]
  puts [format "%s: setup %.1f ps at SS with %d ends below %g ps, hold %.1f ps at FF with %d below %g ps" \
    $label $setup $setup_ends [dict get $::eco_target max] $hold $hold_ends [dict get $::eco_target min]]
  dict create setup $setup hold $hold setup_ends $setup_ends hold_ends $hold_ends
}

# victims
# The nets of failing paths, from the endpoint back to the launching register's output, with
# the time that coupling adds to the stage that drives each: its driver's arcs and the wire
# arcs to its loads, later for setup and sooner for hold.
proc data_nets {end} {
  set nets {}
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} break
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  lsort -unique $nets
}

proc stage_delay {net check} {
  set names [dict get {max {delay_max_rise delay_max_fall} min {delay_min_rise delay_min_fall}} $check]
  set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {$drivers eq ""} {
    set drivers [get_ports -quiet -of_objects [get_nets $net] -filter "direction == input"]
  }
  set total 0.0
  foreach side {to from} {
    set values {}
    foreach edge [get_timing_edges -$side $drivers] {
      foreach name $names {
        set value [get_property $edge $name]
        if {[string is double -strict $value]} {
          lappend values $value
        }
      }
    }
    if {[llength $values]} {
      set total [expr {$total + ($check eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values])}]
    }
  }
  return $total
}

proc victims {check least} {
  set nets {}
  foreach end [failing_ends $check] {
    foreach net [data_nets $end] {
      dict set nets $net 0
    }
  }
  set coupled {}
  foreach net [dict keys $nets] {
    dict set coupled $net [stage_delay $net $check]
  }
  coupling_timing 1
  set result {}
  foreach net [dict keys $nets] {
    set plain [stage_delay $net $check]
    set change [expr {$check eq "max" ? [dict get $coupled $net] - $plain : $plain - [dict get $coupled $net]}]
    if {$change >= $least} {
      lappend result $net $change
    }
  }
  coupling_timing 2
  lsort -real -decreasing -stride 2 -index 1 $result
}

# routing cure
# Victims get a rule of double spacing and are routed again, wires destroyed and guides redone.
# The router may also move neighbours out of the way.
proc route_apart {nets} {
  if {[catch {$::block findNonDefaultRule double_spacing} rule] || $rule eq "NULL"} {
    create_ndr -name double_spacing -spacing *2 -width *1
  }
  foreach name $nets {
    assign_ndr -ndr double_spacing -net $name
  }
  reroute $nets 0

  # Where the doubled spacing does not fit, the router leaves violations, and the wires would
  # not extract. The trial then ends here, to be taken back.
  if {[file size $::eco_reports/eco_route_drc.rpt] > 0} {
    return 0
  }
  extract_for_timing $::eco_rules -pairs
  return 1
}

proc reroute {nets {extract 1}} {
  global_route -start_incremental
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lassign $::eco_layers bottom top
  detailed_route -output_drc $::eco_reports/eco_route_drc.rpt -bottom_routing_layer $bottom \
    -top_routing_layer $top -verbose 0
  if {$extract} {
    extract_for_timing $::eco_rules -pairs
  }
}

# placement
# Every placed cell is locked while repeaters go in, since a buffer put in by hand pushes its
# neighbours aside otherwise, but not while cells are resized, which the sizer refuses for a
# locked cell. The sizer's own hold buffers may push a cell aside, so before the new cells are
# legalized every cell of the start goes back to its place and is locked there, but for cells
# resized to another width, which are legalized with the new ones. New cells are then legalized around them, and the start's cells
# take their status back.
proc lock_cells {} {
  set statuses {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

proc place_changes {start statuses} {
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    lassign [dict get $start $name] master x y
    if {[[[ord::get_db] findMaster $master] getWidth] != [[$inst getMaster] getWidth]} continue
    if {[$inst getLocation] ne [list $x $y]} {
      $inst setLocation $x $y
    }
    dict set held $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $held {
    [$::block findInst $name] setPlacementStatus $status
  }
}

# nets whose pins changed
# Against an earlier inventory: the nets of new cells, of cells that moved, and of cells resized
# to a master whose pins lie otherwise. A cell swapped for another threshold voltage or size with
# the same pin shapes keeps its wires.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

proc touched_nets {reference} {
  set nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[is_filler [$master getName]] || [$master isBlock]} continue
    if {[dict exists $reference $name]} {
      lassign [dict get $reference $name] old x y
      if {[list $x $y] eq [$inst getLocation] &&
          ($old eq [$master getName] || [pin_shapes [[ord::get_db] findMaster $old]] eq [pin_shapes $master])} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  lsort -unique $nets
}

# changes
# Counted from the signed-off layout by name and cell, and checked against the ECO's start for
# cells that kept their cell but moved. A cell resized to a wider master may be legalized beside
# its old place, and those are listed apart, in resized_moved.
proc count_changes {start signed_off file} {
  set now [inventory]
  set counts {added 0 removed 0 resized 0}
  set channel [open $file w]
  dict for {name cell} $now {
    set master [lindex $cell 0]
    if {![dict exists $signed_off $name]} {
      dict incr counts added
      puts $channel "added $name $master"
    } elseif {$master ne [dict get $signed_off $name]} {
      dict incr counts resized
      puts $channel "resized $name [dict get $signed_off $name] $master"
    }
  }
  dict for {name master} $signed_off {
    if {![dict exists $now $name]} {
      dict incr counts removed
      puts $channel "removed $name $master"
    }
  }
  set moved 0
  set ::resized_moved {}
  dict for {name cell} $start {
    if {![dict exists $now $name] || [lrange [dict get $now $name] 1 2] eq [lrange $cell 1 2]} continue
    if {[lindex [dict get $now $name] 0] eq [lindex $cell 0]} {
      incr moved
      puts $channel "moved $name"
    } else {
      lappend ::resized_moved $name
      puts $channel "resized and moved $name"
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts $channel "total $total, moved $moved"
  close $channel
  puts "changed instances from the signed-off layout: $total ($counts), unchanged cells moved: $moved"
  dict set counts total $total
  dict set counts moved $moved
  return $counts
}

# hold cures
# A victim's driver is first made slower in place, by the RVT cell of the same size, where that
# mends hold at its ends and leaves setup met. An end that still fails then gets a buffer ahead
# of its pin, at most three.
proc slower_drivers {victims} {
  set changed 0
  foreach {name change} $victims {
    if {[llength [failing_ends min]] == 0} break

    # A repeater of an earlier round may have split the victim's net, which then has a new name.
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} slower] || [get_lib_cells -quiet */$slower] eq ""} continue
    if {[get_property [lindex [get_lib_cells */$master] 0] is_sequential] ||
        [[$::block findInst [get_full_name $inst]] isDoNotTouch]} continue
    set hold [worst_coupled min]
    replace_cell $inst [lindex [get_lib_cells */$slower] 0]
    if {[worst_coupled min] > $hold && [worst_coupled max] >= 0} {
      puts [format "  %s: %s to %s" [get_full_name $inst] $master $slower]
      incr changed
    } else {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
  }
  return $changed
}

proc hold_buffers {cell} {
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set ends [failing_ends min]
    if {![llength $ends]} break
    foreach end $ends {
      set pin [get_property $end endpoint]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name coupling_hold
      incr added
    }
  }
  return $added
}

# setup repeaters
# For each end that still fails, worst first, the slowest stage of its path gets a repeater
# behind its driver, so that the driver sees a short wire and the repeater the coupled one. A
# driver gets one repeater at most, nets of more than 16 loads none, and a repeater that does
# not gain its end a picosecond is taken out again. The timing is read again after every batch
# of twenty ends.
proc end_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1]
  expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9}
}

proc victim_repeaters {cell limit} {
  set added 0
  set tried {}
  while {$added < $limit} {
    set ends [failing_ends max]
    if {![llength $ends]} break
    set batch 0
    foreach end [lrange [lsort -real -index 1 [lmap end $ends {list $end [get_property $end slack]}]] 0 19] {
      set pin [get_property [lindex $end 0] endpoint]
      set slowest ""
      set most 0
      foreach net [data_nets [lindex $end 0]] {
        set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        if {$driver eq "" || [dict exists $tried [get_full_name $driver]]} continue
        set cell_name [get_property [get_cells -of_objects $driver] ref_name]
        if {$cell_name eq "l3_bank" || [string match coupling_repeater* [get_full_name [get_cells -of_objects $driver]]]} continue
        if {[llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]] > 16} continue
        set delay [stage_delay $net max]
        if {$delay > $most} {
          set most $delay
          set slowest $net
          set slowest_driver [get_full_name $driver]
        }
      }
      if {$slowest eq ""} continue
      dict set tried $slowest_driver 1
      set before [end_slack $pin]
      set repeater [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets $slowest] -buffer_name coupling_repeater]]
      if {[end_slack $pin] < $before + 1.0} {
        remove_buffers $repeater
      } else {
        incr added
        incr batch
      }
      if {$added >= $limit} break
    }
    if {!$batch} break
  }
  return $added
}

# cures by net
# One line for each cell that the cures added or resized since the ECO's start: the kind of cure,
# the cells before and after, the victim net (the one that a resized cell or a repeater drives,
# or the one ahead of a hold buffer), that net's wire and coupled capacitance, and its three
# largest aggressors, from the last extraction.
proc write_cures {start changes file} {
  set channel [open $changes]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set output [open $file w]
  puts $output [join {cure cell before after net wire_ff coupled_ff aggressors} \t]
  foreach line $lines {
    set words [split $line]
    switch [lindex $words 0] {
      added {
        lassign $words - name after
        set before ""
        set cure [expr {[string match coupling_repeater* $name] ? "repeater" : "hold buffer"}]
      }
      resized {
        lassign $words - name before after
        set cure [expr {[regsub {_ASAP7_75t_.*} $before {}] eq [regsub {_ASAP7_75t_.*} $after {}] ? "threshold voltage" : "size"}]
      }
      default continue
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ([dict exists $start $name] && [lindex [dict get $start $name] 0] eq $after)} continue
    set net ""
    foreach iterm [$inst getITerms] {
      set side [expr {$cure eq "hold buffer" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {$side && [$iterm getNet] ne "NULL"} {
        set net [[$iterm getNet] getName]
      }
    }
    if {$net eq ""} continue
    if {[catch {net_couplings $net} listing]} {
      puts $output [join [list $cure $name $before $after $net "" "" "no couplings listed"] \t]
      continue
    }
    set aggressors [lmap pair [lrange [lsort -real -decreasing -index 1 [dict get $listing neighbours]] 0 2] {
      format "%s %.2f" {*}$pair
    }]
    puts $output [join [list $cure $name $before $after $net [dict get $listing wire] [dict get $listing coupled] [join $aggressors ", "]] \t]
  }
  close $output
}

# fill
# Decap and filler cells change the extracted couplings by some picoseconds, so the cures are
# judged with fill in place, as the final layout has it. It goes again before cells are placed.
proc add_fill {} {
  set fillers {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
}

proc remove_fill {} {
  foreach inst [$::block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
