set database $::env(CHECK_DATABASE)
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  error "stage $stage is neither floorplan nor placed"
}
if {![file exists $database]} {
  error "no database $database"
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}
proc microns {value} {
  expr {double($value) / $::dbu}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  error "$database holds no macro"
}

# outline
# Both levels stand on a grid of 1.728 um by 8.64 um, so that mirrored and stacked copies land on
# every track and row.
set width [microns [$die dx]]
set height [microns [$die dy]]
puts [format "outline %.3f x %.3f um" $width $height]
if {$height <= $width} {
  fault "outline is not taller than wide"
}
foreach {size grid} [list $width 1.728 $height 8.64] {
  if {abs($size / $grid - round($size / $grid)) > 1e-6} {
    fault "outline size $size um is off the $grid um grid"
  }
}
if {$level eq "bank"} {
  if {abs($width - $::env(BANK_WIDTH)) > 1e-6 || abs($height - $::env(BANK_HEIGHT)) > 1e-6} {
    fault "outline differs from the flow's $::env(BANK_WIDTH) x $::env(BANK_HEIGHT) um"
  }
}

# starting utilization
# The floorplan's database holds the scan flops and taps, and none of the buffers of placement.
if {$stage eq "floorplan" && $level eq "bank"} {
  lassign $::env(CHECK_UTILIZATION) lowest highest
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
  puts [format "starting utilization %.1f%%, allowed %s to %s%%" $utilization $lowest $highest]
  if {$utilization < $lowest || $utilization > $highest} {
    fault [format "starting utilization %.1f%% is outside %s to %s%%" $utilization $lowest $highest]
  }
}

# macro orientation
# A macro's signal pins must lie on the side that faces the cells they connect to. Nets that
# also reach another macro, such as shared address lines, are left out of the mean.
if {$stage eq "placed"} {
  foreach inst $macros {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_sum 0.0
    set pins 0
    set cell_sum 0.0
    set cells 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      set pin_sum [expr {$pin_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others [$other getInst]
        }
      }
      set shared 0
      foreach other $others {
        if {[[$other getMaster] isBlock]} {
          set shared 1
        }
      }
      if {$shared} continue
      foreach other $others {
        set other_box [$other getBBox]
        set cell_sum [expr {$cell_sum + ([$other_box xMin] + [$other_box xMax]) / 2.0}]
        incr cells
      }
    }
    if {!$pins || !$cells} {
      fault "[$inst getName] has no connected signal pins"
      continue
    }
    set pin_side [expr {$pin_sum / $pins > $centre ? "east" : "west"}]
    set cell_side [expr {$cell_sum / $cells > $centre ? "east" : "west"}]
    if {$pin_side ne $cell_side} {
      fault "[$inst getName] ([$inst getOrient]) has its pins $pin_side, its logic $cell_side"
    }
  }
  puts "[llength $macros] macros checked for pin side"
}

# keep-outs
# Rows are cut, and cells kept, 2 um from every macro, as the taps step of the floorplan sets it.
set halo [expr {round(2.0 * $dbu)}]
set margin 2
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
set keep_outs [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo + $margin}] [expr {[$box yMin] - $halo + $margin}] \
    [expr {[$box xMax] + $halo - $margin}] [expr {[$box yMax] + $halo - $margin}]
}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keep_out $keep_outs inst $macros {
    if {[overlaps $row_box $keep_out]} {
      fault "row [$row getName] reaches into the keep-out of [$inst getName]"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keep_out $keep_outs macro $macros {
    if {[overlaps $cell_box $keep_out]} {
      fault "[$inst getName] lies in the keep-out of [$macro getName]"
      incr intruders
    }
  }
}
puts "keep-outs of 2 um: $intruders cells inside"

# spine
# At the slice the spine is the die between the west and the east banks.
if {$level eq "slice"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set spine_left [$die xMin]
  set spine_right [$die xMax]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
      set spine_right [expr {min($spine_right, [$box xMin])}]
    }
  }
  puts [format "spine from x %.3f to %.3f um" [microns $spine_left] [microns $spine_right]]
  if {abs([microns [expr {$spine_right - $spine_left}]] - $::env(SPINE_WIDTH)) > 1e-6} {
    fault "spine is not the flow's $::env(SPINE_WIDTH) um wide"
  }

  # bank channel
  foreach west {0 1} {
    set column [lsort -integer -index 0 [lmap inst $macros {
      set box [$inst getBBox]
      if {([$box xMax] <= $middle) != $west} continue
      list [$box yMin] [$box yMax] [$inst getName]
    }]]
    if {[llength $column] != 2} {
      fault "[llength $column] banks on one side of the spine"
      continue
    }
    set channel [microns [expr {[lindex $column 1 0] - [lindex $column 0 1]}]]
    puts [format "channel between %s and %s: %.3f um" [lindex $column 0 2] [lindex $column 1 2] $channel]
    if {$channel > 12.0} {
      fault "channel of $channel um between [lindex $column 0 2] and [lindex $column 1 2] is over 12 um"
    }
  }
}

# pin sides
# Bank pins all stand on the east edge. Slice ports stand within the spine, the mesh ports and
# ring_in on the north edge and the rest on the south edge.
set edge_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box [$term getBBox]
  if {$level eq "bank"} {
    set on_edge [expr {[$box xMax] == [$die xMax]}]
    set edge east
  } else {
    set north [regexp {^(req_|rsp_|ring_in)} $name]
    set edge [expr {$north ? "north" : "south"}]
    set on_edge [expr {$north ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    if {[$box xMin] < $spine_left || [$box xMax] > $spine_right} {
      fault "$name is outside the spine"
    }
  }
  if {!$on_edge} {
    fault "$name is not on the $edge edge"
  }
  incr edge_pins
}
if {$level eq "slice"} {
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {![string match ring_in* $name]} continue
    set out [$block findBTerm [string map {ring_in ring_out} $name]]
    if {$out eq "NULL" || [[$out getBBox] xMin] != [[$term getBBox] xMin]} {
      fault "[string map {ring_in ring_out} $name] is not at the x of $name"
    }
  }
}
puts "$edge_pins signal pins checked for their edge"

# routing layers
# The bank's signals stay on M1 to M6 and the top's on M1 to M7. Wires of a routed layout are
# judged at sign-off; here the flow's layer setting and the pins are held to it.
set top_layer [expr {$level eq "bank" ? 6 : 7}]
if {$stage eq "placed"} {
  set highest [$block getMaxRoutingLayer]
  puts "signal layers M[$block getMinRoutingLayer] to M$highest, allowed to M$top_layer"
  if {$highest < 1 || $highest > $top_layer} {
    fault "the flow routes signals up to routing layer $highest"
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fault "[$term getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# scan chains
# Each chain is traced from its scan_in port through buffers to a flop's SI, from its QN to the
# next, and so to its scan_out port. At the slice a bank's chain is taken through the bank's
# scan pins as one step.
if {$stage eq "placed"} {
  set chain_count $::env(CHECK_SCAN_CHAINS)
  set longest_allowed $::env(CHECK_SCAN_LENGTH)
  # The database carries no Liberty, so buffers and inverters are known by the kit's names.
  proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
  }

  # The next stage behind a net: a flop's SI, a bank's scan input, or the scan_out port.
  proc next_stage {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
          lappend found [list port [$term getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend found [list bank $inst [string map {scan_in scan_out} $pin]]
        } elseif {![[$inst getMaster] isBlock] && [is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }

  set lengths {}
  set on_chains 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fault "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$port getNet]
    set flops 0
    set banks {}
    while 1 {
      set stages [next_stage $net]
      if {[llength $stages] != 1} {
        fault "chain $chain branches or stops after $flops flops ([llength $stages] next stages)"
        break
      }
      lassign [lindex $stages 0] kind object pin
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fault "chain $chain ends at $object"
        }
        break
      } elseif {$kind eq "flop"} {
        incr flops
        set net [[$object findITerm QN] getNet]
      } else {
        lappend banks "[$object getName]/$pin"
        set net [[$object findITerm $pin] getNet]
      }
      if {$net eq "NULL" || $flops > 100000} {
        fault "chain $chain is open after $flops flops"
        break
      }
    }
    # The spine's chains come first, then six through each bank, in the interface's bank order.
    if {$level eq "slice"} {
      set spine_chains $::env(CHECK_SPINE_CHAINS)
      set expected {}
      if {$chain >= $spine_chains} {
        set bank [lindex {u_bank_nw u_bank_ne u_bank_sw u_bank_se} [expr {($chain - $spine_chains) / 6}]]
        set expected [list "$bank/scan_out\[[expr {($chain - $spine_chains) % 6}]\]"]
      }
      if {$banks ne $expected} {
        fault "chain $chain runs through [expr {[llength $banks] ? [join $banks] : "no bank"}], not [expr {[llength $expected] ? $expected : "the spine alone"}]"
      }
    }
    incr on_chains $flops
    if {![llength $banks]} {
      lappend lengths $flops
    }
    puts "scan chain $chain: $flops flops [join $banks]"
  }

  # Spare flops keep their scan input tied low and stay off the chains.
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
  puts "$scan_flops scan flops and $spare_flops spare flops"
  set plain_flops [llength [get_cells -quiet -filter "ref_name =~ DFF*" *]]
  if {$plain_flops} {
    fault "$plain_flops flops have no scan twin"
  }
  if {$on_chains != $scan_flops} {
    fault "$on_chains of $scan_flops scan flops are on the chains"
  }
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "chains of $shortest to $longest flops, allowed $longest_allowed, uneven by 5% at most"
    if {$longest > $longest_allowed} {
      fault "a chain of $longest flops is longer than $longest_allowed"
    }
    if {$longest > 1.05 * $shortest} {
      fault "chains of $shortest to $longest flops are uneven"
    }
  }
}

if {[llength $faults]} {
  error "[llength $faults] floorplan faults in $database"
}
puts "floorplan check passed: $database"
