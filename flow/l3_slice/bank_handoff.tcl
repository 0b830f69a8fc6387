source [file join [file dirname [info script]] .. l3_bank libraries.tcl]
read_db $build/6_final.odb

# parasitics and constraints of the bank
# As for the slice, the constraints are the functional ones behind the tree.
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules
set views $build/views
file mkdir $views
write_spef $views/l3_bank.spef
write_sdc -digits 3 $views/l3_bank.sdc
