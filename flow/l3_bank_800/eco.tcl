set bank_corners {slow fast}
source flow/l3_bank/libraries.tcl
read_db $::env(BANK_800_START)
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl

set eco_rules $platform/rcx_patterns.rules
set eco_layers {M2 M6}
set eco_reports $build/reports
source flow/coupling_eco.tcl
set start [inventory]
set signed_off [def_cells $::env(BANK_800_SIGNED_OFF)]

# fill
# It goes now and is placed again by the final stage.
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    odb::dbMarkerCategory_destroy $category
  }
}
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# coupled timing as released
extract_for_timing $eco_rules -pairs
plain_timing
set plain [figures "plain, as released"]
coupling_timing 2
set before [figures "with coupling, as released"]
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 -fields {slew cap net} > $eco_reports/eco_hold_before.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 -fields {slew cap net} > $eco_reports/eco_setup_before.txt

# cure 1: routing apart
set setup_victims [victims max 2]
set hold_victims [victims min 0.5]
set apart [lsort -unique [concat [dict keys $setup_victims] [dict keys $hold_victims]]]
puts "victims: [dict size $setup_victims] for setup, [dict size $hold_victims] for hold"
foreach {net change} [concat $setup_victims $hold_victims] {
  puts [format "  %s %.1f ps" $net $change]
}
start_trial
set kept 0
if {[route_apart $apart]} {
  set routed [figures "with coupling, victims routed apart"]
  set kept [expr {[dict get $routed setup_ends] + [dict get $routed hold_ends] <
    [dict get $before setup_ends] + [dict get $before hold_ends] &&
    [dict get $routed setup] >= min(0, [dict get $before setup]) && [dict get $routed hold] >= min(0, [dict get $before hold])}]
}
close_trial $kept
puts "routing apart [expr {$kept ? {kept} : {taken back}}] on [llength $apart] nets"

# cure 2: drivers resized in place
# Setup meets with coupling, so only hold is cured.
set slower [slower_drivers $hold_victims]
figures "with coupling, drivers resized, $slower made slower for hold"

# cure 3: repeaters
set statuses [lock_cells]
set buffers [hold_buffers BUFx2_ASAP7_75t_R]
figures "with coupling, $buffers hold buffers"
place_changes $start $statuses
reroute [touched_nets $start]
set after [figures "with coupling, after the cures"]
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 -fields {slew cap net} > $eco_reports/eco_hold_after.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 -fields {slew cap net} > $eco_reports/eco_setup_after.txt
plain_timing
set plain_after [figures "plain, after the cures"]
if {[dict get $plain_after setup] < 0 || [dict get $plain_after hold] < 0} {
  error "the cures leave plain timing below zero"
}

set counts [count_changes $start $signed_off $eco_reports/eco_changes.txt]
write_cures $start $eco_reports/eco_changes.txt $eco_reports/eco_cures.tsv
if {[dict get $counts total] > 351 || [dict get $counts moved] > 0} {
  error "the cures change [dict get $counts total] instances and move [dict get $counts moved]"
}
check_placement -verbose
check_routed_wiring
global_connect
save_stage 5_2_route
