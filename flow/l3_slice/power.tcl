source [file join [file dirname [info script]] libraries.tcl]

set results $::env(SLICE_RESULTS)
read_db $results/1_floorplan.odb
read_sdc $::env(SLICE_SDC)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channel
# M5 and M7 carry most of the spine's vertical wires, so their straps are
# sparse, M7 more so than M5, which feeds the rails. M8 and M9 carry power
# alone, at half the bump pitch of 50 um, so that each rail's bump sites can
# sit on that rail's straps.
define_pdn_grid -name slice -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid slice -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid slice -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.0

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
# at the banks, so each bank gets its own M7 straps to land on them.
define_pdn_grid -name bank -macro -cells l3_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

pdngen

# M8 and M9 have no resistance in the platform's RC table, which stops the
# grid analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_power.odb
write_def $results/2_power.def
