set bank_corners $::env(BANK_VIEW_CORNER)
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/6_final.odb

# timing view
# Each corner's view is written in a session of its own, from constraints without driving
# cells, since the model writer would count the clock port's driver into every arc and, with
# several corners loaded, give every view the slow clock-to-output.
set ::clock_tree_built 1
read_sdc $::env(BANK_VIEWS_SDC)
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules
set views $build/views
file mkdir $views
write_timing_model -library_name l3_bank_$bank_corners $views/l3_bank_$bank_corners.lib

# abstract
# The typical session also writes the LEF abstract that the slice places.
if {$bank_corners eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/l3_bank.lef
}
