set view $::env(SLICE_VIEW_CORNER)
set slice_corners [expr {$view eq "constraints" ? "slow" : $view}]
source [file join [file dirname [info script]] libraries.tcl]

set results $::env(SLICE_RESULTS)
read_db $results/6_final.odb
set views $results/views
file mkdir $views
set ::clock_tree_built 1

# constraints and parasitics
# The hand-off constraints are the functional ones as read behind the tree,
# with the port drivers and the reference pin of the mean arrival. The kit
# has one set of extraction rules, so one SPEF serves every corner.
if {$view eq "constraints"} {
  read_sdc $::env(SLICE_SDC)
  source $platform/setRC.tcl
  extract_for_timing $platform/rcx_patterns.rules
  write_spef $views/l3_slice.spef
  write_sdc -digits 3 $views/l3_slice.sdc
  return
}

# timing view
# Each corner's view is written in a session of its own, from constraints
# without driving cells, since the model writer would count the clock port's
# driver into every arc and, with several corners loaded, give every view the
# slow clock-to-output.
read_sdc $::env(SLICE_VIEWS_SDC)
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules
write_timing_model -library_name l3_slice_$view $views/l3_slice_$view.lib

# abstract
if {$view eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/l3_slice.lef
}
