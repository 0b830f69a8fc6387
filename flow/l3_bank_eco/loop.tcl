source flow/l3_bank/libraries.tcl
read_db $::env(BANK_ECO_LOOP_DATABASE)
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl

# replacement loop on extracted wires
# The paths into the RRIP registers of u_repl, at the slow corner.
extract_for_timing $platform/rcx_patterns.rules
set ends [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *rrip_stored*] -filter "direction == input && name == D"]
report_checks -path_delay max -to $ends -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(BANK_ECO_LOOP_REPORT)
set path [lindex [find_timing_paths -path_delay max -to $ends -group_path_count 1 -sort_by_slack] 0]
puts [format "replacement loop: worst slack %.1f ps" [get_property $path slack]]
