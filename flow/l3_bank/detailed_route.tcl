set bank_corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl

# detailed route
set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -verbose 1
check_routed_wiring

# coupling-aware repair on the routed layout
# The 900 MHz grade's bank repairs on extracted wires under the router's coupling-aware timing,
# which its plain repair left at -12.6 ps of setup at the slow corner and -2.8 ps of hold at the
# fast one. The timing itself allows for coupling on early edges, so hold gets only a small
# margin for the rounds' own estimate.
if {$::env(BANK_COUPLING_REPAIR)} {
  coupling_timing 2
  routed_repair $platform/rcx_patterns.rules 10 2 -bottom_routing_layer M2 -top_routing_layer M6
  puts "with coupling, after the routed repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  plain_timing
}

# The database and DEF are saved before extraction, which drops the router's patches.
save_stage 5_2_route

# slack on extracted wires
extract_for_timing $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_2_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_2_hold.txt
foreach corner $bank_corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
