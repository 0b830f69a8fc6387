set slice_corners {slow fast}
set slice_coupled_banks $::env(SLICE_COUPLING_REPAIR)
source [file join [file dirname [info script]] libraries.tcl]

set results $::env(SLICE_RESULTS)
set reports $::env(SLICE_REPORTS)
read_db $results/5_2_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl

# detailed route
detailed_route -output_drc $reports/5_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1

# coupling-aware repair on the routed layout
# The grade repairs again on extracted wires under the coupling-aware timing of the global route
# stage. Flat timing of the grade reads hold at the registers that capture the slice's inputs
# some 20 ps below the router: its reference register is clocked 9 ps earlier, and sign-off's
# parasitics clock the south edge's leaves up to 13 ps later than the router's extraction. Those
# registers' clock pins take SLICE_INPUT_HOLD_MARGIN more hold uncertainty in this repair, which
# places the few buffers that it costs on the routed layout rather than at global routing.
if {$::env(SLICE_COUPLING_REPAIR)} {
  coupling_timing 2
  set input_hold_margin $::env(SLICE_INPUT_HOLD_MARGIN)
  if {$input_hold_margin > 0} {
    # The fan-out search needs parasitics, which the routed repair extracts afresh.
    estimate_parasitics -placement
    set input_clock_pins [input_capture_clock_pins]
    set_clock_uncertainty -hold [expr {8 + $input_hold_margin}] $input_clock_pins
  }
  routed_repair $platform/rcx_patterns.rules 10 5
  if {$input_hold_margin > 0} {
    set_clock_uncertainty -hold 8 $input_clock_pins
  }
  puts "with coupling, after the routed repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  plain_timing
  keep_noise_cures_off
}

# hold repair on the routed layout
# Without coupling the slice repairs hold alone here, since global routing's estimate can clock a
# ring stage's first registers some 15 ps earlier than the extracted wires do.
if {!$::env(SLICE_COUPLING_REPAIR) && $::env(SLICE_ROUTED_HOLD_MARGIN) > 0} {
  routed_repair $platform/rcx_patterns.rules 0 $::env(SLICE_ROUTED_HOLD_MARGIN)
  puts "after the routed hold repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# The database and DEF are saved before extraction, which drops the router's
# patches.
save_stage 5_3_route

# slack on extracted wires
extract_for_timing $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_3_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_3_hold.txt
foreach corner $slice_corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
