source [file join [file dirname [info script]] libraries.tcl]
read_db $build/2_3_power.odb
read_sdc $constraints
source $platform/setRC.tcl

# global placement
set_routing_layers -signal M2-M6 -clock M2-M6
global_placement -timing_driven -density $::env(BANK_PLACE_DENSITY)

# scan chains
# Flops are ordered in a serpentine over rows of 4.32 um from north to south, and the order is cut
# into as many chains of equal length as the bank has scan ports. Tcl sorts stably, so the
# second sort keeps the serpentine order within a row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(4.32 * $dbu)}]
set top [[$block getDieArea] yMax]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$top / $band - $y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

proc output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_$term"]
    $iterm connect $net
  }
  return $net
}

set chains $::env(BANK_SCAN_CHAINS)
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # The RTL ties scan_out low through a buffer, which the chain's last flop replaces.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
  $port connect $previous
  puts "scan chain $chain: [expr {$last - $first + 1}] flops"
}

# unloaded tie cells
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# spare cells
# Gates and scan flops for the late change of the replacement rule stand in four clusters at the
# ends of the replacement region's north and south parts, every input tied low but the flops'
# clocks, which join the clock net so that the tree reaches them. The gates and ties are marked
# do-not-touch so that repair leaves them. The flops are left free, since the clock tree builder
# stops at a do-not-touch flop.
set db [ord::get_db]
set spare_gates {NAND2x1 NOR2x1 INVx1 AO21x1 OA21x2 AO22x1 XOR2x2 AND2x2 OR2x2}
set spare_flops 2
set group [$block findGroup repl_group]
set region [$group getRegion]
set boxes [lsort -integer -index 0 [lmap box [$region getBoundaries] {
  list [expr {[$box xMin] - [$box xMax]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set sites {}
foreach box [lrange $boxes 0 1] {
  lassign $box -> x1 y1 x2 y2
  set y [expr {($y1 + $y2) / 2}]
  lappend sites [list [expr {$x1 + 2 * $dbu}] $y] [list [expr {$x2 - 8 * $dbu}] $y]
}

set clock [[$block findBTerm clk] getNet]
set spares 0
foreach site $sites cluster {0 1 2 3} {
  lassign $site x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_tie_$cluster]
  set low [odb::dbNet_create $block spare_low_$cluster]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach gate $spare_gates {
    lappend cells [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_L] spare_[string tolower $gate]_$cluster]
  }
  for {set index 0} {$index < $spare_flops} {incr index} {
    lappend cells [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] spare_flop_${cluster}_$index]
  }
  set offset 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    $inst setLocation [expr {$x + ($offset % 4) * round(1.5 * $dbu)}] [expr {$y + ($offset / 4) * round(0.54 * $dbu)}]
    $inst setPlacementStatus PLACED
    $group addInst $inst
    incr offset
    incr spares
  }
}
puts "spare cells: $spares"

# supplies of the new cells
global_connect

check_constraints
save_stage 3_1_global_place
