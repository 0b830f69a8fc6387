source [file join [file dirname [info script]] libraries.tcl]
read_db $build/2_2_scan.odb
read_sdc $constraints

# taps
# Rows are cut 2 um from every macro, and pieces narrower than 5 um, as in the channels between
# macro columns, are dropped rather than tapped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 5

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# The M6 straps are the partition's supply pins. Their pitch of 4.32 um repeats twice in every
# 8.64 um, so north and south copies of the bank present their straps at the same offsets.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 pairs start 2.7 um in, so that the last pair ends 3 um short of the pin edge. At an
# offset of 0.3 um the last VDD strap stood 96 nm from the edge, and the vias of its rails broke
# M4 spacing to the pins there.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(BANK_M6_PITCH) \
  -offset $::env(BANK_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grids
# The SRAMs' supply pins are M4 stripes, which the M5 straps of the core grid cross.
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram_256x128 fakeram_256x64} \
  -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# supply checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

# starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "starting utilization %.1f%% of %.0f um2, with scan flops and taps" [expr {100.0 * $used / $core_area}] $core_area]

save_stage 2_3_power
