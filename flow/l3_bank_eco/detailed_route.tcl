set bank_corners {slow fast}
source flow/l3_bank/libraries.tcl
read_db $::env(BANK_ECO_START)
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# instances as signed off
# Macros, fill, decap and taps are not counted.
proc is_filler {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]}
}
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
    }
  }
  return $pins
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [connections $inst]]
}

# incremental routing from here on
# The congestion markers of the signed-off global route go, since an incremental route writes
# none and would otherwise be judged by them.
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    odb::dbMarkerCategory_destroy $category
  }
}
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# changed registers
# Endpoints whose signatures agree are unchanged. For the others the cones are matched from the
# leaves up, and each endpoint is then settled by its simulated word or by a proof, once for each
# pair of signatures.
source $::env(BANK_ECO_FLOW)/cones.tcl
read_database_graph
read_netlist_graph patched $build/1_synth.v
index_database
set patched_ends [endpoints patched]
set database_ends [endpoints database]
set differing {}
dict for {key net} $patched_ends {
  if {![dict exists $database_ends $key]} {
    error "the patched netlist has an endpoint $key that the database lacks"
  }
  if {[signature patched $net] ne [signature database [dict get $database_ends $key]]} {
    lappend differing $key
  }
}
set start [clock seconds]
match_cones [lsort -unique [lmap key $differing {dict get $patched_ends $key}]] $build
puts "cones matched in [expr {[clock seconds] - $start}] s: [array size patched_matched] nets"

set changed {}
set queries {}
foreach key $differing {
  set net [dict get $patched_ends $key]
  set database_net [dict get $database_ends $key]
  set pair "[signature patched $net] [signature database $database_net]"
  if {[info exists patched_matched($net)]} {
    lassign $patched_matched($net) match polarity
    if {!$polarity && [signature database $match] eq [lindex $pair 1]} continue
  }
  if {[simulate patched $net] != [simulate database $database_net]} {
    dict lappend changed $pair $key
    continue
  }
  dict lappend queries $pair $key
  set example($pair) [list $net $database_net 0]
}
set pairs [dict keys $queries]
foreach pair $pairs proved [prove_equal patched database [lmap pair $pairs {set example($pair)}] $build] {
  if {!$proved} {
    dict lappend changed $pair {*}[dict get $queries $pair]
  }
}
set changed_ends [concat {*}[dict values $changed]]
puts "changed endpoints: [llength $changed_ends] in [dict size $changed] functions"
set channel [open $reports/eco_changed_endpoints.txt w]
puts $channel [join [lsort -dictionary $changed_ends] \n]
close $channel

# roots of the changed endpoints
# A database endpoint is fed through a tree of buffers from one root net. When every register
# under a root takes the same new function, the new cone drives the root in place of the old
# driver, so the registers and buffers keep their connections. The roots carry the old functions,
# so no new cone may take them or their buffers as inputs.
proc through_buffers {net} {
  while 1 {
    lassign [net_source database $net] kind function nets
    if {$kind ne "cell" || [dict get $function kind] ne "buffer"} {
      return $net
    }
    set net [lindex $nets 0]
  }
}
proc output_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [lindex [output_pins $master] 0]
    if {![is_state $master] && $output ne "" && [dict get [cell_function $master $output] kind] eq "buffer"} {
      lappend found {*}[sinks [[$inst findITerm $output] getNet]]
    } else {
      lappend found "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  return $found
}
dict for {pair keys} $changed {
  set roots {}
  foreach key $keys {
    lappend roots [through_buffers [dict get $database_ends $key]]
  }
  set roots [lsort -unique $roots]
  foreach root $roots {
    foreach sink [sinks $root] {
      if {$sink ni $keys} {
        error "[$root getName] also feeds $sink, which keeps its function"
      }
    }
    set old_function($root) 1
  }
  dict set changed_roots $pair $roots
}

# new cells
# Each net without a match gets its driving cell from the patched netlist, named for the module
# of that cell. A match of the complement gets one inverter.
set added {}
proc module_path {name} {
  if {[regexp {^(.*\.)[^.]*$} $name -> path]} {
    return $path
  }
  return ""
}
proc new_cell {master path} {
  global block added
  set index [llength $added]
  set inst [odb::dbInst_create $block $master "${path}eco_cell_$index"]
  lappend added $inst
  return $inst
}
proc new_net {path} {
  global block
  set index 0
  while {[$block findNet "${path}eco_net_$index"] ne "NULL"} {
    incr index
  }
  odb::dbNet_create $block "${path}eco_net_$index"
}
proc build {net} {
  global patched_matched built_cell patched_driver patched_master patched_input db inverted old_function
  if {[info exists patched_matched($net)] && ![info exists old_function([through_buffers [lindex $patched_matched($net) 0]])]} {
    lassign $patched_matched($net) database_net polarity
    if {!$polarity} {
      return $database_net
    }
    if {![info exists inverted($database_net)]} {
      set path [module_path [$database_net getName]]
      set inverter [new_cell [$db findMaster INVx1_ASAP7_75t_L] $path]
      set output [new_net $path]
      [$inverter findITerm A] connect $database_net
      [$inverter findITerm Y] connect $output
      set inverted($database_net) $output
    }
    return $inverted($database_net)
  }
  lassign $patched_driver($net) name pin
  set path [module_path $name]
  if {![info exists built_cell($name)]} {
    set master $patched_master($name)
    set inst [new_cell $master $path]
    set built_cell($name) $inst
    foreach input [input_pins $master] {
      [$inst findITerm $input] connect [build $patched_input($name,$input)]
    }
  }
  set iterm [$built_cell($name) findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net $path]
  }
  return [$iterm getNet]
}

# new cones onto the roots
# Each root gets a buffer of its own from the new cone in place of its old driver. The root keeps
# the load for which layout repair had sized the old driver, while synthesis gives the new cone
# its smallest drives, so a strong buffer drives the root.
# The cell that drives the buffers takes the strongest drive of its kind, since the roots lie
# apart.
proc strongest {master} {
  global db
  if {![regexp {^(.*?x)([0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> stem drive tail]} {
    return $master
  }
  set best $master
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      if {[string match "${stem}*$tail" [$other getName]] &&
          [regexp {^.*?x([0-9]+)_ASAP7} [$other getName] -> other_drive] &&
          [string equal "$stem$other_drive$tail" [$other getName]] && $other_drive > $drive} {
        set best $other
        set drive $other_drive
      }
    }
  }
  return $best
}
set old_drivers {}
set root_nets {}
set root_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
dict for {pair keys} $changed {
  set roots [dict get $changed_roots $pair]
  set new_output [build [dict get $patched_ends [lindex $keys 0]]]
  foreach iterm [$new_output getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] in $added} {
      [$iterm getInst] swapMaster [strongest [[$iterm getInst] getMaster]]
    }
  }
  foreach root $roots {
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend old_drivers [$iterm getInst]
        $iterm disconnect
      }
    }
    set buffer [new_cell $root_buffer u_repl.]
    [$buffer findITerm A] connect $new_output
    [$buffer findITerm Y] connect $root
    lappend root_nets $root
  }
  puts "[llength $keys] endpoints of [lindex $keys 0] and alike: [llength $roots] roots"
}

# dead logic
# The old drivers and every cell that fed only them go, back to the registers.
set removed {}
set touched {}
set freed {}
proc sweep {inst} {
  global removed touched freed
  if {[is_state [$inst getMaster]] || [$inst isDoNotTouch]} return
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  lappend removed [$inst getName]
  lappend freed [list {*}[$inst getLocation] [[$inst getMaster] getWidth]]
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      lappend touched $net
    } elseif {$driver ne ""} {
      sweep $driver
    }
  }
}
foreach inst [lsort -unique $old_drivers] {
  sweep $inst
}
puts "cells added: [llength $added], removed: [llength $removed]"

# places of the new cells
# A new cell goes to the mean place of the cells that drive its inputs and of those that its
# output drives, taking new cells once they have a place.
proc place_of {inst} {
  global placed_at
  if {[info exists placed_at($inst)]} {
    return $placed_at($inst)
  }
  return [$inst getLocation]
}
proc target {inst} {
  global placed_at
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$other isInputSignal] == [$iterm isInputSignal]} continue
      if {[$cell getPlacementStatus] eq "NONE" && ![info exists placed_at($cell)]} continue
      lappend points [place_of $cell]
    }
  }
  if {![llength $points]} {
    return ""
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    set point [target $inst]
    if {$point ne ""} {
      set placed_at($inst) $point
    }
  }
}


# Each new cell takes the nearest gap in the rows that fits it, found from the cells as placed
# without fill, since the legalizer looks only a few rows away on a routed layout. Cells of u_repl
# take gaps in the replacement region, and the others gaps outside it.
proc row_gaps {} {
  global block added
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows $row [list [$box yMin] [$box xMin] [$box xMax] {}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$inst in $added || [$inst getPlacementStatus] eq "NONE" || [$master getType] eq "CORE_SPACER" ||
        [string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    dict for {row data} $rows {
      lassign $data y left right used
      if {$y >= [$box yMin] && $y < [$box yMax] && [$box xMax] > $left && [$box xMin] < $right} {
        dict set rows $row [list $y $left $right [concat $used [list [list [$box xMin] [$box xMax]]]]]
      }
    }
  }
  return $rows
}
proc region_fits {x y width height member} {
  global region_boxes
  foreach box $region_boxes {
    if {$member && $x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y + $height <= [$box yMax]} {
      return 1
    }
    if {!$member && $x + $width > [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
      return 0
    }
  }
  expr {!$member}
}
proc nearest_gap {rows x y width height member} {
  set best ""
  dict for {row data} $rows {
    lassign $data row_y left right used
    if {abs($row_y - $y) > 40000} continue
    set start $left
    foreach interval [concat [lsort -integer -index 0 $used] [list [list $right $right]]] {
      lassign $interval from to
      if {$from - $start >= $width} {
        set gap_x [expr {min(max($x, $start), $from - $width)}]
        if {![region_fits $gap_x $row_y $width $height $member]} {
          set start [expr {max($start, $to)}]
          continue
        }
        set distance [expr {abs($gap_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $gap_x $row_y $row]
        }
      }
      set start [expr {max($start, $to)}]
    }
  }
  return [lrange $best 1 3]
}
set group [$block findGroup repl_group]
set region_boxes [[$group getRegion] getBoundaries]
if {[llength $added]} {
  set rows [row_gaps]
  foreach inst $added {
    lassign $placed_at($inst) x y
    set width [[$inst getMaster] getWidth]
    set member [string match u_repl.* [$inst getName]]
    lassign [nearest_gap $rows $x $y $width [[$inst getMaster] getHeight] $member] gap_x gap_y row
    if {$gap_x eq ""} continue
    set placed_at($inst) [list $gap_x $gap_y]
    lassign [dict get $rows $row] row_y left right used
    dict set rows $row [list $row_y $left $right [concat $used [list [list $gap_x [expr {$gap_x + $width}]]]]]
  }
}

# spares
# A new cell whose function a spare beside the replacement state has, and that lies within
# 20 um of it, takes the spare instead. The spare keeps its place and size.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]] &&
      ![is_state [$inst getMaster]]} {
    lappend spares $inst
  }
}
set reused {}
set kept {}
foreach inst $added {
  set master [$inst getMaster]
  set output [lindex [output_pins $master] 0]
  set function [dict get [cell_function $master $output] name]
  lassign $placed_at($inst) x y
  set best ""
  foreach spare $spares {
    set spare_master [$spare getMaster]
    if {[lindex [output_pins $spare_master] 0] ne $output ||
        [dict get [cell_function $spare_master $output] name] ne $function} continue
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= 20 * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $spare]
    }
  }
  if {$best eq ""} {
    lappend kept $inst
    continue
  }
  set spare [lindex $best 1]
  set spares [lsearch -all -inline -not -exact $spares $spare]
  $spare setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    set spare_iterm [$spare findITerm $pin]
    if {[$spare_iterm getNet] ne "NULL"} {
      lappend touched [$spare_iterm getNet]
      $spare_iterm disconnect
    }
    $spare_iterm connect $net
  }
  odb::dbInst_destroy $inst
  lappend reused $spare
}
set added $kept
puts "spares taken: [llength $reused]"

# wires of the changed nets
# They go ahead of placement, since on a routed layout the legalizer keeps cells off wires.
foreach inst [concat $added $reused] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
}
lappend touched {*}$root_nets
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[catch {$net getName}]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "nets rerouted: $rerouted"

# incremental placement
# Fill goes, to be placed again at the end, and every other cell is locked while the new cells
# are legalized from their targets. A target over the tag macro moves to its nearest edge. New
# cells of u_repl join the replacement region, and the others keep out of it.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    odb::dbInst_destroy $inst
  }
}
set tag [[$block findInst u_tag.sram.macro] getBBox]
foreach inst $added {
  lassign $placed_at($inst) x y
  if {$x > [$tag xMin] && $x < [$tag xMax] && $y > [$tag yMin] && $y < [$tag yMax]} {
    set margin [expr {$dbu / 2}]
    set edges [list [list [expr {$x - [$tag xMin]}] [expr {[$tag xMin] - $margin}] $y] \
      [list [expr {[$tag xMax] - $x}] [expr {[$tag xMax] + $margin}] $y] \
      [list [expr {$y - [$tag yMin]}] $x [expr {[$tag yMin] - $margin}]] \
      [list [expr {[$tag yMax] - $y}] $x [expr {[$tag yMax] + $margin}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] - x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[string match u_repl.* [$inst getName]]} {
    $group addInst $inst
  }
}
set statuses {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

global_route -end_incremental

# changed instances
# Macros, fill, decap and tap cells are left out, as in the bank's cell count.
set now {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set now [$inst getName] [list [[$inst getMaster] getName] [connections $inst]]
}
set counts {added 0 removed 0 resized 0 reconnected 0}
set channel [open $reports/eco_changes.txt w]
dict for {name cell} $now {
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    puts $channel "added $name [lindex $cell 0]"
  } elseif {[lindex $cell 0] ne [lindex [dict get $start_cells $name] 0]} {
    dict incr counts resized
    puts $channel "resized $name [lindex $cell 0]"
  } elseif {[lindex $cell 1] ne [lindex [dict get $start_cells $name] 1]} {
    dict incr counts reconnected
    puts $channel "reconnected $name [lindex $cell 0]"
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $now $name]} {
    dict incr counts removed
    puts $channel "removed $name [lindex $cell 0]"
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts $channel "total $total of [dict size $start_cells]"
close $channel
puts "changed instances: $total ($counts) of [dict size $start_cells]"
if {$total > 0.03 * [dict size $start_cells]} {
  error "the change touches more than 3% of the bank's instances"
}

global_connect
save_stage 5_1_global_route

# detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -verbose 1
check_routed_wiring

# The database and DEF are saved before extraction, which drops the router's patches.
save_stage 5_2_route

# slack on extracted wires
extract_for_timing $platform/rcx_patterns.rules
set ends [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *rrip_stored*] -filter "direction == input && name == D"]
report_checks -path_delay max -scenes slow -to $ends -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/eco_loop_route.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_2_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_2_hold.txt
foreach corner $bank_corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
