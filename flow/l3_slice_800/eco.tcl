set slice_corners {slow fast}
source flow/l3_slice/libraries.tcl
read_db $::env(SLICE_800_START)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl

set eco_rules $platform/rcx_patterns.rules
set eco_layers {M2 M7}
set eco_reports $::env(SLICE_REPORTS)
set budget $::env(SLICE_800_BUDGET)
set eco_target [dict create max [lindex $::env(SLICE_800_TARGET) 0] min [lindex $::env(SLICE_800_TARGET) 1]]
source flow/coupling_eco.tcl
set start [inventory]
set signed_off [def_cells $::env(SLICE_800_SIGNED_OFF)]

foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    odb::dbMarkerCategory_destroy $category
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# coupled timing as released
# The banks are timed by their views written under the same coupling-aware timing, so that a
# path into or out of a bank carries the coupling of both halves.
extract_for_timing $eco_rules -pairs
plain_timing
set plain [figures "plain, as released"]
coupling_timing 2
set before [figures "with coupling, as released"]
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 -fields {slew cap net} > $eco_reports/eco_setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 -fields {slew cap net} > $eco_reports/eco_hold_before.txt

# cure 1: routing apart
# The victims that coupling slows by 20 ps or more, or hastens by 2 ps, are routed at double
# spacing in a trial, which stays only if the router leaves no violation, fewer ends fail and
# neither worst slack falls.
set setup_victims [victims max 20]
set hold_victims [victims min 2]
set apart [lsort -unique [concat [dict keys $setup_victims] [dict keys $hold_victims]]]
puts "victims: [dict size $setup_victims] for setup, [dict size $hold_victims] for hold"
start_trial
set kept 0
if {[route_apart $apart]} {
  set routed [figures "with coupling, victims routed apart"]
  set kept [expr {[dict get $routed setup_ends] + [dict get $routed hold_ends] <
    [dict get $before setup_ends] + [dict get $before hold_ends] &&
    [dict get $routed setup] >= [dict get $before setup] && [dict get $routed hold] >= min(0, [dict get $before hold])}]
}
close_trial $kept
puts "routing apart [expr {$kept ? {kept} : {taken back}}] on [llength $apart] nets"

# cures 2 and 3, in rounds
# Each round resizes drivers in place, with a margin for the wires to come (the target slack
# after the first round, since the wires then change less), and makes hold victims' drivers
# slower. With the fill taken out, it adds repeaters within what is left of the budget, with room
# kept for hold buffers, and hold buffers, places the new cells, fills again and routes the nets
# that the new cells touch. A further round starts from the extracted wires while ends still
# fail, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
  set reference [inventory]
  resize_in_place [expr {$round == 1 ? $::env(SLICE_800_SETUP_MARGIN) : [dict get $eco_target max]}] [expr {$round == 1 ? 2 : 1}]
  set slower [slower_drivers $hold_victims]
  figures "with coupling, round $round, drivers resized, $slower made slower for hold"

  remove_fill
  set statuses [lock_cells]
  set used [dict get [count_changes $start $signed_off $eco_reports/eco_changes_round$round.txt] total]
  set repeaters [victim_repeaters BUFx4_ASAP7_75t_SL [expr {$budget - $used - 60}]]
  set buffers [hold_buffers BUFx2_ASAP7_75t_R]
  figures "with coupling, round $round, $repeaters repeaters and $buffers hold buffers"

  place_changes $start $statuses
  set touched [touched_nets $reference]
  puts "round $round: nets routed again: [llength $touched]"
  add_fill
  reroute $touched
  set after [figures "with coupling, after round $round"]
  if {[dict get $after setup_ends] == 0 && [dict get $after hold_ends] == 0} break
}
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 -fields {slew cap net} > $eco_reports/eco_setup_after.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 -fields {slew cap net} > $eco_reports/eco_hold_after.txt
plain_timing
set plain_after [figures "plain, after the cures"]
if {[dict get $plain_after setup] < 0 || [dict get $plain_after hold] < 0} {
  error "the cures leave plain timing below zero"
}

set counts [count_changes $start $signed_off $eco_reports/eco_changes.txt]
write_cures $start $eco_reports/eco_changes.txt $eco_reports/eco_cures.tsv

# Sign-off holds every cell of the signed-off layout in place, resized ones too, so the resized
# cells that legalization moved are written as the list of exceptions for the part's
# configuration, which make update-frozen-800 copies in.
set channel [open $eco_reports/eco_moved_cells.toml w]
puts $channel "except = \["
foreach name [lsort $::resized_moved] {
  puts $channel "  \"[string map {\\ {}} $name]\","
}
puts $channel "\]"
close $channel
if {[dict get $counts total] > $budget || [dict get $counts moved] > 0} {
  error "the cures change [dict get $counts total] instances and move [dict get $counts moved]"
}
check_placement -verbose
global_connect
save_stage 5_3_route
