set slice_corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]

set results $::env(SLICE_RESULTS)
set reports $::env(SLICE_REPORTS)
read_db $results/4_place.odb
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires
# The platform estimates clock wires at about 51 ohm/um, while the trunk up
# the spine is routed on the upper layers. Estimating them as M5 (about 19
# ohm/um) keeps the builder from padding the tree.
set_wire_rc -clock -layer M5

# tree
# The bank clock pins are sinks with the insertion delay of the bank's view
# (max_clock_tree_path, about 205 ps at the slow corner), so the builder hangs
# them high in the tree and balances the banks' registers with the spine's.
# One strong buffer throughout keeps the edges sharp for the 60 ps limit at
# the typical corner, and the skew bound keeps the port registers near the
# mean arrival that the port budgets count from. The builder would give every
# level but the leaves a non-default rule, since the banks cover most of the
# core, and on the gated sub-trees at the centre those wires overflowed the
# global route, so only the root gets one.
set tree_buffer BUFx12_ASAP7_75t_L
build_clock_tree 50 25 -buf_list $tree_buffer -root_buf $tree_buffer -apply_ndr root_only
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# tree as built
proc report_bank_clocks {} {
  foreach corner $::slice_corners {
    set mean [mean_clock_arrival clk $corner]
    foreach pin [get_pins u_bank_*/clk] {
      with_output_to_variable text {
        report_arrival -scene $corner -digits 1 $pin
      }
      puts [format "corner %s, %s: %s (spine register mean %.1f)" $corner [get_full_name $pin] \
        [string trim [lindex [split [string trim $text] "\n"] 0]] $mean]
    }
  }
}
estimate_parasitics -placement
foreach corner $slice_corners {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_clock_latency -include_internal_latency -digits 1 > $reports/5_1_cts_latency.txt

# scan order by clock leaf
set scan_chains $::env(SPINE_SCAN_CHAINS)
source flow/scan_reorder.tcl

# port budgets behind the tree
# With the tree built, the input capture registers are clocked ahead of the
# mean, and the constraints are read again so that the port delays count from
# the mean arrival at the spine's registers.
set ::clock_tree_built 1
source [file join [file dirname [info script]] capture_clock.tcl]
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
report_bank_clocks
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup and hold repair at both corners
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_constraints

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_1_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_1_cts_hold.txt
foreach corner $slice_corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $slice_corners {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_bank_clocks
report_design_area
report_cell_usage > $reports/5_1_cts_cells.txt
save_stage 5_1_cts
