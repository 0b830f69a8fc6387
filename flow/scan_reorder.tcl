# scan chain order by clock leaf
# The chains were cut by location before the tree existed, and about three links in four then
# joined flops on different leaves, whose skew at the fast corner the hold repair paid for
# with buffers on the scan inputs. Each chain keeps its flops, its first and its last, and the
# flops between are ordered anew: the nearest flop on the same leaf first, else the nearest
# on any leaf. The caller sets scan_chains.
set block [ord::get_db_block]

proc scan_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return $inst
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_next [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc reaches {net term} {
  if {[lsearch [$net getBTerms] $term] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $term]} {
        return 1
      }
    }
  }
  return 0
}

proc leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set reordered 0
set links_before 0
set links_after 0
set removed_buffers 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {

  # chain as stitched
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set inst [scan_next $net]
    if {$inst eq ""} break
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail [$block findBTerm "scan_out\[$chain\]"]
  if {[llength $flops] < 3 || ![reaches [[[lindex $flops end] findITerm QN] getNet] $tail]} {
    error "scan chain $chain: traced [llength $flops] flops that do not end at scan_out\[$chain\]"
  }
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[leaf [lindex $flops $index]] eq [leaf [lindex $flops [expr {$index - 1}]]]} {
      incr links_before
    }
  }

  # new order
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set open [lrange $flops 1 end-1]
  set order [list $first]
  set current $first
  while {[llength $open]} {
    lassign [centre $current] x y
    set leaf [leaf $current]
    set best -1
    set best_cost 0
    set index 0
    foreach inst $open {
      lassign [centre $inst] px py
      set cost [expr {abs($px - $x) + abs($py - $y)}]
      if {[leaf $inst] ne $leaf} {
        set cost [expr {$cost + 1000000000}]
      }
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set current [lindex $open $best]
    lappend order $current
    set open [lreplace $open $best $best]
  }
  lappend order $last
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[leaf [lindex $order $index]] eq [leaf [lindex $order [expr {$index - 1}]]]} {
      incr links_after
    }
  }

  # rewire
  set old_nets {}
  foreach inst [lrange $order 1 end] {
    set iterm [$inst findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  set previous $first
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $inst
  }

  # buffers left without loads
  set pending $old_nets
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    set source [scan_source $net]
    if {$source eq ""} continue
    set buffer [$source getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] && ![string match INV* [[$buffer getMaster] getName]]} continue
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed_buffers
  }
  incr reordered
}
puts "scan chains reordered: $reordered, links on one leaf $links_before before and $links_after after,\
  $removed_buffers buffers removed"
