read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set layer [[$block getTech] findLayer $::env(CASE_LAYER)]
if {$layer eq "NULL"} {
  error "no layer $::env(CASE_LAYER)"
}
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
proc centre {box} {
  expr {$::vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

# one strap in three
# Of each rail's straps on the layer only every third is left. The pin shapes on a removed
# strap go with it, since the grid analysis fails on a pin cut off from its net.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps $box
      }
    }
  }
  set removed {}
  foreach centre [lsort -integer -unique [lmap box $straps {centre $box}]] {
    if {[incr count($name)] % 3 != 1} {
      lappend removed $centre
    }
  }
  if {![llength $removed]} {
    error "$name has no straps on $::env(CASE_LAYER) to remove"
  }
  foreach box $straps {
    if {[centre $box] in $removed} {
      odb::dbSBox_destroy $box
    }
  }
  set pins 0
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer && [centre $box] in $removed} {
          odb::dbBox_destroy $box
          incr pins
        }
      }
    }
  }
  puts "$name: [llength $removed] of $count($name) straps on $::env(CASE_LAYER) removed, with $pins pin shapes"
}

write_db $::env(CASE_OUTPUT)
