set platform $::env(PLATFORM_DIR)
set library $platform/lib/NLDM
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS fast FF} $corner]

foreach file [concat $::env(FLAT_NETLISTS) [dict values $::env(FLAT_SPEF)]] {
  if {![file exists $file]} {
    error "no file $file"
  }
}

# views of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $library/$macro.lib
}

# both levels, the banks as their netlist
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $top

# parasitics
# Each bank instance reads the bank's SPEF under its own path.
dict for {path spef} $::env(FLAT_SPEF) {
  if {$path eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# constraints
# The port delays count from the mean clock arrival of the built tree.
# The slice's SDC has no macro, so the bank's derate of the typical-only macro views is
# repeated here for the macros inside the banks.
set ::clock_tree_built 1
set constraints constraints/$top.$mode.sdc
if {$mode eq "func"} {
  set constraints $::env(FLAT_FUNC_SDC)
}
read_sdc $constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_propagated_clock [all_clocks]

# unannotated nets
# Tie cells and drivers with no load have no wire to extract. Any other driver without
# parasitics fails the check.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    if {[string match TIE* [get_property [get_cells -of_objects $pins] ref_name]]} {
      incr unloaded
      continue
    }
  } else {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pins]
  # An output port is a load too.
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
puts "unannotated drivers: $unloaded tie cells or drivers without load, [llength $missing] with loads"
if {[llength $missing]} {
  error "no parasitics on [llength $missing] loaded nets, first [lindex $missing 0]"
}

# endpoints that the cures touch
# Given the cells that the 800 MHz part's cures added or resized, the check writes the slack of
# every endpoint in their fan-out, and given such a list of endpoints instead, the slack of each,
# so that the part's endpoints can be set beside those of the layout it started from.
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
if {[info exists ::env(FLAT_TOUCHED_CELLS)] || [info exists ::env(FLAT_ENDPOINTS)]} {
  if {[info exists ::env(FLAT_TOUCHED_CELLS)]} {
    set channel [open $::env(FLAT_TOUCHED_CELLS)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set pins {}
    foreach name $names {
      set cell [get_cells -quiet $name]
      if {$cell eq ""} {
        error "no cell $name of the cures in the flat design"
      }
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    set endpoints {}
    foreach pin [get_fanout -from $pins -endpoints_only -flat] {
      if {[string is double -strict [get_property $pin slack_max]]} {
        lappend endpoints [get_full_name $pin]
      }
    }
  } else {
    set channel [open $::env(FLAT_ENDPOINTS)]
    set endpoints [split [string trim [read $channel]] \n]
    close $channel
  }
  set channel [open $::env(FLAT_ENDPOINT_SLACKS) w]
  foreach endpoint $endpoints {
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} {
      set object [get_ports -quiet $endpoint]
    }
    if {$object eq ""} {
      error "no endpoint $endpoint in the flat design"
    }
    set slacks [lmap check $checks {get_property $object slack_$check}]
    puts $channel [join [list $endpoint {*}$slacks] \t]
  }
  close $channel
  puts "endpoint slacks: [llength $endpoints] endpoints written to $::env(FLAT_ENDPOINT_SLACKS)"
}

# slack
set failed 0
foreach check $checks {
  set name [dict get {max setup min hold} $check]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  puts [format "%s %s %s: worst slack %.1f ps" $mode $corner $name $slack]
  report_checks -path_delay $check -group_path_count 5 -digits 1 -fields {slew cap fanout}
  if {$slack < 0} {
    incr failed
  }
}
if {$failed} {
  error "negative slack in $mode at the $corner corner"
}
