source [file join [file dirname [info script]] libraries.tcl]
read_layouts
read_verilog $build/1_synth.v
link_design l3_bank
read_sdc $constraints
source $platform/setRC.tcl
check_constraints

# outline
# The width is a multiple of 1.728 um and the height of 8.64 um, so that mirrored and stacked
# copies of the bank land on every track and row of the slice.
set width $::env(BANK_WIDTH)
set height $::env(BANK_HEIGHT)
if {fmod($width / 1.728 + 1e-6, 1.0) > 2e-6 || fmod($height / 8.64 + 1e-6, 1.0) > 2e-6} {
  error "outline $width x $height um is off the slice grid"
}
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macro lists
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set data_macros [macros_of fakeram_256x128]
set check_macros [macros_of fakeram_256x64]
set tag_macros [macros_of fakeram7_64x256]
if {[llength $data_macros] != 8 || [llength $check_macros] != 2 || [llength $tag_macros] != 1} {
  error "expected 8 data, 2 check and 1 tag macro, found [llength $data_macros], [llength $check_macros] and [llength $tag_macros]"
}

# macro pin sides
# The plan counts on every signal pin of the three SRAMs lying on the left edge of the LEF view.
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  set lef [[ord::get_db] findMaster $master]
  foreach mterm [$lef getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] != 0} {
          error "$master pin [$mterm getName] is not on the left edge"
        }
      }
    }
  }
}

# macro columns
# The data macros stand in three columns along the west edge, flipped so that their pins, which
# the LEF puts on the left edge, face east to the logic. Ways 0 to 3 fill the top row and the
# middle of the outer column, ways 4 to 7 the bottom row and the middle of the second column, and
# the two check macros share the middle of the inner column. The channel between columns has
# room for the pins' vias to M5 and M6 and no rows.
set data_width 16.72
set data_height 84.0
set column_pitch [expr {ceil(($data_width + 6.0) / 0.432) * 0.432}]
set row_pitch [expr {($height - $data_height) / 2.0}]
proc column_x {column} { expr {$column * $::column_pitch} }
proc row_y {row} { expr {round($row * $::row_pitch / 0.048) * 0.048} }

set slots {
  {0 2} {1 2} {2 2} {0 1}
  {1 1} {0 0} {1 0} {2 0}
}
foreach macro $data_macros slot $slots {
  lassign $slot column row
  place_macro -macro_name $macro -location [list [column_x $column] [row_y $row]] -orientation MY -exact
}
# The two check macros are held 2.4 um apart, halfway into the gaps beside them. Abutted, the
# wire into rd_out[0], 48 nm above the lower macro's edge, broke M4 spacing to that macro.
set check_height 42.0
set check_gap 2.4
foreach macro $check_macros offset [list [expr {$check_height + $check_gap / 2}] [expr {-$check_gap / 2}]] {
  place_macro -macro_name $macro -location [list [column_x 2] [expr {[row_y 1] + $offset}]] \
    -orientation MY -exact
}
set columns_right [expr {[column_x 2] + $data_width}]

# tag macro
# The tag macro sits at mid-height beside the pin edge, unflipped so that its pins face west to
# the compare and the replacement state. The strip to its east keeps room for the port cells.
set tag_width 33.25
set tag_height 46.8
set tag_x [expr {floor(($width - 5.0 - $tag_width) / 0.432) * 0.432}]
set tag_y [expr {round(($height - $tag_height) / 2.0 / 0.048) * 0.048}]
place_macro -macro_name [lindex $tag_macros 0] -location [list $tag_x $tag_y] -orientation R0 -exact

# macros stay where the plan puts them
set block [ord::get_db_block]
foreach macro [concat $data_macros $check_macros $tag_macros] {
  [$block findInst $macro] setPlacementStatus FIRM
}

# replacement state region
# The flops and clock gates of l3_repl are held in a region along the north and south sides of
# the tag macro, so the compare-to-update loop stays short. Its area is the module's at 60%
# density, counted with the scan flops that replace its flops after the floorplan. The strip
# between the check macros and the tag macro is left to the wires of both, since every signal of
# the middle band crosses the macros on M6 alone, and global routing overflowed there when the
# region filled the strip too.
set repl_path $::env(BANK_REPL_PATH)
set dbu [$block getDbUnitsPerMicron]
set repl_area 0.0
set repl_insts {}
foreach inst [$block getInsts] {
  if {[string match "${repl_path}.*" [$inst getName]]} {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([1-3])_} [$master getName] -> drive]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    }
    set repl_area [expr {$repl_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend repl_insts $inst
  }
}
if {![llength $repl_insts]} {
  error "no instance under $repl_path"
}
set halo 2.0
set repl_left [expr {$columns_right + $halo}]
set repl_right [expr {$width - $halo}]
set band [expr {max(4.0, $repl_area / 0.6 / 2.0 / ($repl_right - $repl_left))}]
set repl_bottom [expr {$tag_y - $halo - $band}]
set repl_top [expr {$tag_y + $tag_height + $halo + $band}]
set region [odb::dbRegion_create $block repl_region]
$region setRegionType INCLUSIVE
proc micron_box {region x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
micron_box $region $repl_left $repl_bottom $repl_right [expr {$tag_y - $halo}]
micron_box $region $repl_left [expr {$tag_y + $tag_height + $halo}] $repl_right $repl_top
set group [odb::dbGroup_create $region repl_group]
foreach inst $repl_insts {
  $group addInst $inst
}
puts [format "replacement region: %d cells of %.0f um2, from y %.1f to %.1f um" \
  [llength $repl_insts] $repl_area $repl_bottom $repl_top]

# pins
# Every pin is on the east edge, which faces the spine. The write bus comes first from the north,
# then the lookup inputs beside the tag macro at mid-height, the clock, reset and scan, the
# results, and the read bus to the south. Pins alternate between M4 and M6, and an M6 pin that
# would meet a supply strap of the M6 grid moves to M4.
set pin_groups {
  {wr_*}
  {lk_* cfg_*}
  {clk rst_n scan_en scan_in* init_done scan_out*}
  {res_*}
  {rd_*}
}
set ordered {}
set group_sizes {}
foreach patterns $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary -unique $names]
  lappend ordered {*}$names
  lappend group_sizes [llength $names]
}
set all_ports [llength [get_ports *]]
if {[llength $ordered] != $all_ports} {
  error "[expr {$all_ports - [llength $ordered]}] ports belong to no pin group"
}

set group_gap 2.0
set edge_margin 2.0
set pin_pitch [expr {($height - 2 * $edge_margin - ([llength $pin_groups] - 1) * $group_gap) / ([llength $ordered] - 1)}]
# The M6 grid puts a VDD and a VSS strap, 0.288 um wide and 0.384 um apart, on the centre lines
# offset and offset + 0.384 um of every pitch. Pins keep 0.2 um from their edges.
set strap_pitch $::env(BANK_M6_PITCH)
set strap_offset $::env(BANK_M6_OFFSET)
proc near_strap {y} {
  set phase [expr {fmod($y - $::strap_offset + $::strap_pitch, $::strap_pitch)}]
  expr {$phase < 0.384 + 0.144 + 0.2 || $phase > $::strap_pitch - 0.144 - 0.2}
}
suppress_message PPL 70
set y [expr {$height - $edge_margin}]
set index 0
foreach size $group_sizes {
  for {set i 0} {$i < $size} {incr i} {
    set name [lindex $ordered $index]
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    if {$layer eq "M6" && [near_strap $y]} {
      set layer M4
    }
    if {$layer eq "M4"} {
      set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    } else {
      set track [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]
    }
    place_pin -pin_name $name -layer $layer -location [list $width $track] -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
    incr index
  }
  set y [expr {$y - $group_gap}]
}

save_stage 2_1_floorplan
