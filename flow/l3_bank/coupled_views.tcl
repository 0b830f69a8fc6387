set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. .. tools router.tcl]
set database $::env(COUPLING_DATABASE)
set sdc $::env(COUPLING_SDC)
set corner $::env(COUPLING_CORNER)
set folder $::env(COUPLING_VIEWS)

foreach file [list $database $sdc] {
  if {![file exists $file]} {
    error "no file $file"
  }
}

set bank_corners $corner
source [file join [file dirname [info script]] libraries.tcl]
read_db $database
plain_timing

# constraints and parasitics
# As for the bank's own views, the constraints have no driving cells, and the port budgets
# propagate the clock once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules -pairs
set sums [coupling_sums]
dict with sums {}
if {$listed != $nets || $pairs == 0} {
  error "couplings listed on $listed of $nets nets, $pairs pairs"
}

proc worst_slacks {} {
  lmap check {max min} {sta::time_sta_ui [sta::worst_slack_cmd $check]}
}

# views with and without coupling
# The model writer takes the timing in force, so the view written at a factor of 2 carries the
# coupling inside the bank into its arcs and checks. The view at a factor of 1 is the bank's own
# view, and one equal to it would mean that the writer left the coupling out.
file mkdir $folder
coupling_timing 1
set quiet [worst_slacks]
write_timing_model -library_name l3_bank_$corner $folder/l3_bank_${corner}_plain.lib
coupling_timing 2
set coupled [worst_slacks]
write_timing_model -library_name l3_bank_$corner $folder/l3_bank_$corner.lib
puts [format "views %s: worst setup slack %.1f ps, hold %.1f ps without coupling, %.1f and %.1f ps with coupling" \
  $corner {*}$quiet {*}$coupled]

proc body {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub {^/\*[^\n]*\*/\n} $text {}
}
if {[body $folder/l3_bank_${corner}_plain.lib] eq [body $folder/l3_bank_$corner.lib]} {
  error "the $corner view is the same with coupling as without"
}
