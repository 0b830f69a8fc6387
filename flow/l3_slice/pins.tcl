source [file join [file dirname [info script]] libraries.tcl]

set results $::env(SLICE_RESULTS)
read_db $results/2_power.odb
read_sdc $::env(SLICE_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# spine
# Over a bank the slice has only M7, so every port lies between the banks.
lassign [spine_bounds] spine_left spine_right
set spine_centre [ord::dbu_to_microns [expr {($spine_left + $spine_right) / 2}]]

# Places the ports in order from x_start eastwards on the tracks of the layer
# whose index, counted from the die's first track, leaves one of the residues
# modulo the period, skipping tracks that a supply strap on that layer covers.
# Returns the pins' x positions in microns.
proc place_edge_pins {ports layer edge x_start period residues} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer_object [[[ord::get_db] getTech] findLayer $layer]
  set tracks [[$block findTrackGrid $layer_object] getGridX]
  # The pin placer keeps a pin a track further from a strap than the
  # spacing rule alone, and moves it otherwise.
  set clearance [expr {[$layer_object getSpacing] + [$layer_object getWidth] + [$layer_object getPitch]}]
  set straps {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer_object} continue
        lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  set start [ord::microns_to_dbu $x_start]
  set index 0
  while {[lindex $tracks $index] < $start} {
    incr index
  }
  set placed {}
  foreach port $ports {
    while 1 {
      if {$index >= [llength $tracks]} {
        error "no $layer track left for $port"
      }
      set x [lindex $tracks $index]
      set residue [expr {$index % $period}]
      incr index
      if {$residue ni $residues} continue
      set covered 0
      foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { set covered 1 }
      }
      if {!$covered} break
    }
    set x_um [ord::dbu_to_microns $x]
    place_pin -pin_name $port -layer $layer -location [list $x_um [ord::dbu_to_microns $y]] \
      -force_to_die_boundary
    set box [[$block findBTerm $port] getBBox]
    if {[expr {([$box xMin] + [$box xMax]) / 2}] != $x} {
      error "$port was moved off its $layer track at x $x_um um"
    }
    lappend placed $x_um
  }
  return $placed
}

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

# Pins are placed by their centre, and the pin placer reports every one that
# it moves onto the die's edge.
suppress_message PPL 70

# north edge
# The ring segment runs on M7 down the middle of the spine, and the request
# and response ports on M5 beside it. Ring pins take every third M7 track, so
# that the 304 ring wires, which cross the whole slice, leave two of every
# three tracks in their columns to the spine.
set ring_step 3
set ring_in [port_names {ring_in[*]}]
set ring_start [expr {$spine_centre - [llength $ring_in] * 0.064 * $ring_step / 2 - 6.0}]
set ring_x [place_edge_pins $ring_in M7 north $ring_start $ring_step 0]
set mesh [concat [port_names {rsp_*}] [port_names {req_*}]]
set mesh_start [expr {$spine_centre - [llength $mesh] * 0.048 * 3 / 2 - 2.0}]
place_edge_pins $mesh M5 north $mesh_start 3 0

# south edge
# ring_out[i] leaves at the x of ring_in[i], so that slices abut.
foreach port [port_names {ring_out[*]}] x $ring_x {
  place_pin -pin_name $port -layer M7 -location [list $x [ord::dbu_to_microns [$die yMin]]] \
    -force_to_die_boundary
}
# The memory ports take the two M5 tracks of every three that the north edge
# leaves free, so that where slices abut no port meets a port of the other
# slice.
set memory [concat [port_names {wb_*}] [port_names {miss_*}] [port_names {fill_*}]]
set memory_start [expr {$spine_centre - [llength $memory] * 0.048 * 3 / 2 / 2 - 3.0}]
place_edge_pins $memory M5 south $memory_start 3 {1 2}
set control [concat clk rst_n scan_en [port_names {scan_in[*]}] [port_names {scan_out[*]}]]
place_edge_pins $control M7 south [expr {[lindex $ring_x end] + 1.0}] 2 0

# pin check
set misplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [$term getBBox]
  if {[$box xMin] < $spine_left || [$box xMax] > $spine_right} {
    lappend misplaced "[$term getName] at x [ord::dbu_to_microns [$box xMin]] um"
  }
}
foreach in $ring_in {
  set out [string map {ring_in ring_out} $in]
  if {[[[$block findBTerm $in] getBBox] xMin] != [[[$block findBTerm $out] getBBox] xMin]} {
    lappend misplaced "$out is not at the x of $in"
  }
}
# abutment check
# A port on the north edge may share its layer and x only with the ring_out bit
# below it, which is the next slice's ring_in.
set south_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [$term getBBox]
  if {[$box yMin] == [$die yMin]} {
    foreach pin [$term getBPins] {
      foreach pin_box [$pin getBoxes] {
        dict set south_pins [[$pin_box getTechLayer] getName],[$box xMin],[$box xMax] [$term getName]
      }
    }
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [$term getBBox]
  if {[$box yMax] != [$die yMax]} continue
  foreach pin [$term getBPins] {
    foreach pin_box [$pin getBoxes] {
      set key [[$pin_box getTechLayer] getName],[$box xMin],[$box xMax]
      if {![dict exists $south_pins $key]} continue
      set below [dict get $south_pins $key]
      if {$below ne [string map {ring_in ring_out} [$term getName]] || ![string match ring_in* [$term getName]]} {
        lappend misplaced "[$term getName] meets $below where slices abut"
      }
    }
  }
}

if {[llength $misplaced]} {
  puts [join [lrange $misplaced 0 19] "\n"]
  error "[llength $misplaced] ports outside the spine or off their ring position"
}
puts "ports within the spine, x [ord::dbu_to_microns $spine_left] to [ord::dbu_to_microns $spine_right] um"

write_db $results/3_pins.odb
write_def $results/3_pins.def
