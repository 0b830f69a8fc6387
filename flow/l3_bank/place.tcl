source [file join [file dirname [info script]] libraries.tcl]
read_db $build/3_1_global_place.odb
read_sdc $constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# tie cells
# Each constant input gets a tie cell of its own beside it. The spares keep their shared ties,
# which are do-not-touch.
repair_tie_fanout */TIELOx1_ASAP7_75t_L/L

# port buffers
# Each switching port gets a buffer of its own. After electrical repair has sized them they are
# marked do-not-touch, because timing repair would otherwise remove some of them.
# scan_en is under case analysis, which buffer_ports passes over, so it gets its buffer by hand
# near its pin, and electrical repair then builds the tree behind it.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set scan_pin [[[ord::get_db_block] findBTerm scan_en] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en -buffer_name scan_enable_buffer \
  -location [list [expr {[$scan_pin xMin] / double($dbu) - 3.0}] [expr {[$scan_pin yMin] / double($dbu)}]]
set port_buffers {}
foreach port [get_ports *] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    if {[get_property [get_cells -of_objects $pin] is_buffer]} {
      lappend port_buffers [get_cells -of_objects $pin]
    }
  }
}

# electrical repair
repair_design
set_dont_touch $port_buffers

# legal placement
detailed_placement
check_placement -verbose

# slack as placed
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/3_place_setup_unrepaired.txt

# setup repair
# Repair aims at 130 ps of slack, a little over the tenth of the period that the late change of
# the replacement rule needs on its loop paths.
repair_timing -setup -setup_margin 130 -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_constraints

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay max -group_path_count 100 -format end > $reports/3_place_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage > $reports/3_place_cells.txt
save_stage 3_place
