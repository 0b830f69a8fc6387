read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set bit $::env(CASE_BIT)
set length [expr {round($::env(CASE_LENGTH) * [$block getDbUnitsPerMicron])}]

# the bit's pin wire
# The ring_out pins stand on M7 at the south edge. The stub runs north from the end of the
# pin's M7 wire, on the pin's own track, as a dead end of the net.
set name "ring_out\[$bit\]"
set net [$block findNet $name]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "no routed net $name"
}
set layer [[ord::get_db_tech] findLayer M7]
set half [expr {[$layer getWidth] / 2}]
set spacing [expr {[$layer getPitch] - [$layer getWidth]}]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set pin {}
$shapes begin [$net getWire]
while {[$shapes next $shape]} {
  if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape yMin] == 0} {
    set pin [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
if {$pin eq ""} {
  error "$name has no M7 wire at the south edge"
}
lassign $pin left bottom right top
set x [expr {($left + $right) / 2}]
set start [expr {$top - $half}]
set end [expr {$start + $length}]

# free track
# Any M7 metal of another net, wire, strap or pin, within a spacing of the stub stops the edit.
proc clash {x0 y0 x1 y1 owner} {
  if {$x1 + $::spacing <= $::left || $x0 - $::spacing >= $::right} return
  if {$y1 + $::spacing <= $::top || $y0 - $::spacing >= $::end + $::half} return
  error "M7 of $owner at ($x0, $y0) lies on the stub of $::name"
}
foreach other [$block getNets] {
  if {$other eq $net} continue
  if {[$other getWire] ne "NULL"} {
    $shapes begin [$other getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        clash [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$other getName]
      }
    }
  }
  foreach special [$other getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        clash [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$other getName]
      }
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getNet] eq $net} continue
  foreach port_pin [$port getBPins] {
    foreach box [$port_pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        clash [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$port getName]
      }
    }
  }
}

# stub
# A path of its own that starts at the pin wire's end joins the net there, as a new path of a
# DEF route does.
set scratch [odb::dbNet_create $block ring_coupling_stub]
set wire [odb::dbWire_create $scratch]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $start
$encoder addPoint $x $end
$encoder end
[$net getWire] append $wire
odb::dbNet_destroy $scratch
puts [format "%s: M7 stub of %.1f um from (%d, %d)" $name [expr {$length / double([$block getDbUnitsPerMicron])}] $x $start]
write_db $::env(CASE_OUTPUT)
