set slice_corners {slow fast}
set slice_coupled_banks $::env(SLICE_COUPLING_REPAIR)
source [file join [file dirname [info script]] libraries.tcl]

set results $::env(SLICE_RESULTS)
set reports $::env(SLICE_REPORTS)
read_db $results/5_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl

# routing layers
# The slice routes signals on M2 to M7, over the banks on M7 alone, and M8
# and M9 carry only power. M1 is left to the cells' pins and the rails, and
# the clock keeps to M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
# An overflow stops the stage, since the detailed router starts only from a
# clean global route.
global_route -congestion_report_file $reports/5_2_congestion.rpt -verbose

# slack on global routes
estimate_parasitics -global_routing
foreach corner $slice_corners {
  puts "corner $corner, before repair"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_2_setup_unrepaired.txt

# coupling-aware repair
# The 900 MHz grade repairs against the router's coupling-aware timing, the model by which the
# project's coupling check times the final layout, with the router's own noise cures still off.
# Plain timing is restored before the database is saved, so that later stages and the views
# time without coupling.
set coupling_repair $::env(SLICE_COUPLING_REPAIR)
if {$coupling_repair} {
  coupling_timing 2
  estimate_parasitics -global_routing
  puts "with coupling, before repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# timing repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100

# ring input margin
# The ring's first stage shares its clock leaves with other registers, so it is
# not clocked ahead of the mean as the other input registers are, and its
# extracted hold at the fast corner read up to 15 ps below this estimate
# without coupling. Its clock pins then take 20 ps more hold uncertainty for
# this repair only. Under the coupling-aware timing they do not, since coupled
# hold slack already allows for the neighbours and the routed repair follows:
# with the extra 20 ps a ring_in bit took up to eight hold buffers, and the
# abutted ring missed setup under coupling by 21.8 ps. The 10 ps margin stays:
# without it the grade's flat timing missed hold at FF by 5.6 ps, since flat
# timing counts the port delays from a mean clock that the banks' registers
# pull earlier.
set ring_clock_pins [get_pins u_ring.stage_one*/CLK]
puts "ring first-stage clock pins: [llength $ring_clock_pins]"
if {!$coupling_repair} {
  set_clock_uncertainty -hold 28 $ring_clock_pins
}
repair_timing -hold -hold_margin 10
set_clock_uncertainty -hold 8 $ring_clock_pins

# scan enable tree
# Case analysis holds scan_en constant in both modes, so no repair above sees the tree
# that placement built behind its buffer, which the clock tree and the routes have since
# loaded further. The case is lifted for this one repair, with a margin for detailed routing.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis $::scan_enable [get_ports scan_en]
detailed_placement
global_route -end_incremental
if {$coupling_repair} {
  estimate_parasitics -global_routing
  puts "with coupling, after repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  plain_timing
  keep_noise_cures_off
}
check_placement -verbose
global_connect
check_constraints

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_2_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_2_hold.txt
foreach corner $slice_corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  report_clock_skew -scenes $corner -digits 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
save_stage 5_2_global_route
