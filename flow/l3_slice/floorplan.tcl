source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(SLICE_NETLIST)
link_design l3_slice
read_sdc $::env(SLICE_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# slice outline
# The slice is two banks high with the channel between them, and two banks
# wide with the spine between them. The spine's width comes from the wires
# that cross the cut between the centre units and the north banks.
set bank_master [[ord::get_db] findMaster l3_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set spine_width $::env(SPINE_WIDTH)
set channel $::env(BANK_CHANNEL)
set slice_width [expr {2 * $bank_width + $spine_width}]
set slice_height [expr {2 * $bank_height + $channel}]
set outline [list 0 0 $slice_width $slice_height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# banks
# West banks stand R0 and east banks MY, so that every bank's pins face the spine.
set east_x [expr {$slice_width - $bank_width}]
set north_y [expr {$bank_height + $channel}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l3_bank"} continue
  set name [$inst getName]
  if {![regexp {_([ns])([we])$} $name -> row side]} {
    error "bank instance $name names no quadrant"
  }
  set x [expr {$side eq "w" ? 0 : $east_x}]
  set y [expr {$row eq "s" ? 0 : $north_y}]
  set orientation [expr {$side eq "w" ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# bank grid check
# Every bank must sit on the row grid and the M6 track grid, and each of its
# pins on a track of its layer, or the abstract's pins and straps miss the
# top's tracks.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
set m6_pitch [expr {[lindex [$m6_grid getGridY] 1] - [lindex [$m6_grid getGridY] 0]}]
set core_bottom [[$block getCoreArea] yMin]
set off_grid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l3_bank"} continue
  set y [lindex [$inst getOrigin] 1]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend off_grid "[$inst getName] is turned [$inst getOrient]"
  }
  if {($y - $core_bottom) % $row_height != 0 || $y % $m6_pitch != 0} {
    lappend off_grid "[$inst getName] at y [ord::dbu_to_microns $y] um is off the row and M6 grid"
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne "HORIZONTAL"} continue
        set grid [$block findTrackGrid $layer]
        set tracks [$grid getGridY]
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set pin_box [$term getBBox]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($centre - [lindex $tracks 0]) % $pitch != 0} {
          lappend off_grid "[$inst getName]/[[$term getMTerm] getName] is off the [$layer getName] tracks"
        }
      }
    }
  }
}
if {[llength $off_grid]} {
  puts [join [lrange $off_grid 0 19] "\n"]
  error "[llength $off_grid] bank placement faults"
}
puts "banks on the row, M6 and pin grids"

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

set results $::env(SLICE_RESULTS)
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
