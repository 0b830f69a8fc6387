source [file join [file dirname [info script]] libraries.tcl]

set results $::env(SLICE_RESULTS)
read_db $results/1_floorplan.odb
read_sdc $::env(SLICE_SDC)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc snap {value} {
  expr {round($value * 1000) / 1000.0}
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump sites
# Each rail has 16 um bumps on a 50 um pitch, and the two arrays are offset by
# half a pitch in both directions. Together they fill a grid of half the pitch
# centred on the die, with VSS on the sites whose column and row are both even
# and VDD on those where both are odd.
set bump_size 16.0
set bump_pitch 50.0
set half_pitch [expr {$bump_pitch / 2}]
set columns [expr {int(($die_width - $bump_size) / $half_pitch) + 1}]
set rows [expr {int(($die_height - $bump_size) / $half_pitch) + 1}]
set bump_x0 [snap [expr {($die_width - ($columns - 1) * $half_pitch) / 2}]]
set bump_y0 [snap [expr {($die_height - ($rows - 1) * $half_pitch) / 2}]]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {$column % 2 != $row % 2} continue
    set net [expr {$column % 2 ? "VDD" : "VSS"}]
    lappend bumps [list $net [expr {$bump_x0 + $column * $half_pitch}] [expr {$bump_y0 + $row * $half_pitch}]]
  }
}

# slice grid
# M5 and M7 carry most of the spine's vertical wires, so their straps are
# sparse, M7 more so than M5, which feeds the rails. The M5 straps are 0.216 um
# wide, since at 0.12 um the drop under the spine's densest repairs and along
# the south edge's bottom rows exceeded the slice's share.
define_pdn_grid -name slice -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.4

# M8 and M9 mesh
# M8 and M9 carry power alone, with seven straps of each rail to a bump pitch.
# That puts three straps of a rail under each of its bumps, and because seven
# is odd, the other rail's straps, half a strap pitch away, line up under its
# own bumps half a bump pitch away. The first VSS strap is aligned with the
# first VSS bump column or row.
set mesh_width 1.6
set mesh_pitch [expr {2 * [snap [expr {$bump_pitch / 7 / 2}]]}]
set mesh_spacing [snap [expr {$mesh_pitch / 2 - $mesh_width}]]
set mesh_half_width [expr {$mesh_width / 2}]
set m9_offset [snap [expr {$bump_x0 - $mesh_pitch * floor(($bump_x0 - $mesh_half_width) / $mesh_pitch)}]]
set m8_offset [snap [expr {$bump_y0 - $mesh_pitch * floor(($bump_y0 - $mesh_half_width) / $mesh_pitch)}]]
add_pdn_stripe -grid slice -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid slice -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with GROUND

# Default via arrays between M6 and M7 and between M8 and M9 break the deck's
# cut spacing, so those cuts are spread.
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# banks
# The bank's supply pins are its M6 straps, and the slice's own straps stop
# at the banks, so each bank gets its own M7 straps to land on them. Its M6
# pins carry the macros' current sideways to the nearest strap of their rail,
# so each rail has a strap about every 5.4 um, spread evenly between 0.6 um
# inside the two bank edges. The straps take about a quarter of the M7 tracks
# over the bank, and signals that cross it have the rest.
set bank_master [[ord::get_db] findMaster l3_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_edge 0.6
set bank_pairs [expr {round($bank_width / 5.4)}]
set bank_half_pitch [snap [expr {($bank_width - 2 * $bank_edge) / (2 * $bank_pairs - 1)}]]
set bank_strap_width 0.544
define_pdn_grid -name bank -macro -cells l3_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid bank -layer M7 -width $bank_strap_width \
  -spacing [snap [expr {$bank_half_pitch - $bank_strap_width}]] -pitch [expr {2 * $bank_half_pitch}] \
  -offset $bank_edge -starts_with GROUND
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

pdngen

# M8 and M9 have no resistance in the platform's RC table, which stops the
# grid analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# feed points
# A bump feeds every point of its rail's M9 straps under it. The points tile
# each strap at its width along the bump, and the list is the sign-off
# configuration's power sources.
set m9 [[ord::get_db_tech] findLayer M9]
set sources [open $::env(SLICE_REPORTS)/2_power_sources.toml w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set straps [lsort -real -unique $straps]
  set points_per_strap [expr {round($bump_size / $mesh_width)}]
  puts $sources "sources.$net_name = \["
  foreach bump $bumps {
    lassign $bump net x y
    if {$net ne $net_name} continue
    set points {}
    foreach strap $straps {
      if {abs($strap - $x) + $mesh_width / 2 > $bump_size / 2 + 1e-6} continue
      for {set step 0} {$step < $points_per_strap} {incr step} {
        set point_y [expr {$y - $bump_size / 2 + ($step + 0.5) * $mesh_width}]
        lappend points [format {["M9", %.3f, %.3f]} $strap $point_y]
      }
    }
    set covered [expr {[llength $points] / $points_per_strap}]
    if {$covered != 3} {
      error "$net bump at ($x, $y) lies over $covered of its straps, not 3"
    }
    puts $sources "  [join $points {, }],"
  }
  puts $sources "\]"
}
close $sources
puts "[llength $bumps] bumps, mesh pitch $mesh_pitch um, bank M7 pitch [expr {2 * $bank_half_pitch}] um"

write_db $results/2_power.odb
write_def $results/2_power.def
