# scan chains
# The spine's flops are ordered in a serpentine over bands of 4.32 um from north to south and
# cut into as many chains of equal length as the spine has scan ports. The bank chains pass
# through the slice's ports in the RTL and are not touched here.
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(4.32 * $dbu)}]
set top [$die yMax]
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

set chains $::env(SPINE_SCAN_CHAINS)
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index 2]
    [$inst findITerm SI] connect $previous
    set iterm [$inst findITerm QN]
    set previous [$iterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan_QN"]
      $iterm connect $previous
    }
  }

  # The RTL ties the spine's scan outputs low, which the chain's last flop replaces.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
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
