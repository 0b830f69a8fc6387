set root [file dirname [file dirname [file normalize [info script]]]]

foreach name {RETIME_LEVEL RETIME_DATABASE RETIME_SDC RETIME_CORNER RETIME_PARASITICS RETIME_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set level $::env(RETIME_LEVEL)
set database $::env(RETIME_DATABASE)
set sdc $::env(RETIME_SDC)
set corner $::env(RETIME_CORNER)
set parasitics $::env(RETIME_PARASITICS)
set out $::env(RETIME_OUT)
if {$level ni {bank slice}} {
  error "RETIME_LEVEL is $level, not bank or slice"
}
if {$corner ni {slow fast}} {
  error "RETIME_CORNER is $corner, not slow or fast"
}
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set inputs [list $sdc $database]
if {$parasitics ne "extract"} {
  lappend inputs $parasitics
}
if {$level eq "slice"} {
  if {![info exists ::env(RETIME_BANK_VIEWS)]} {
    error "RETIME_BANK_VIEWS is not set"
  }
  set bank_views $::env(RETIME_BANK_VIEWS)
  lappend inputs $bank_views/l3_bank.lef $bank_views/l3_bank_slow.lib $bank_views/l3_bank_fast.lib
}
foreach file $inputs {
  if {![file exists $file]} {
    error "no file $file"
  }
}
file mkdir $out

# libraries as the level's flow reads them
# The bank's library script writes renamed macro views only when it loads several corners, so
# with one corner it leaves the released build folder alone.
if {$level eq "bank"} {
  set ::env(BANK_BUILD) [file dirname $database]
  set ::env(BANK_SDC) $sdc
  set bank_corners $corner
  source $root/flow/l3_bank/libraries.tcl
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  set ::env(THREADS) [thread_count]
  set ::env(BANK_LEF) $bank_views/l3_bank.lef
  set ::env(BANK_LIB_SLOW) $bank_views/l3_bank_slow.lib
  set ::env(BANK_LIB_FAST) $bank_views/l3_bank_fast.lib
  set slice_corners $corner
  source $root/flow/l3_slice/libraries.tcl
}
read_db $database

# parasitics
# They are read before the constraints, since the reference pin of the port budgets is the
# register nearest the mean clock arrival on these wires.
if {$parasitics eq "extract"} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  read_spef $parasitics
}

# constraints behind the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# unannotated nets
# A parasitics file from another layout leaves nets bare or half annotated. Tie cells and
# drivers without a load have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially annotated drivers in the annotation report"
}
if {$partial > 0} {
  error "$partial drivers are partly annotated, so the parasitics belong to another layout"
}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    if {[string match TIE* [get_property [get_property $pins instance] ref_name]]} {
      incr unloaded
      continue
    }
  } else {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  # A pin without a net gives the net NULL.
  set net [get_nets -quiet -of_objects $pins]
  set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "no parasitics on [llength $missing] loaded nets, first [lindex $missing 0]"
}
puts "parasitics $parasitics: $unloaded drivers without wire (tie cells or no load)"

# worst slacks
set period [get_property [get_clocks clk] period]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s %s period %.0f ps: worst setup %.1f ps, worst hold %.1f ps" $level $corner $period \
  $worst_setup $worst_hold]
set worst [expr {$check eq "max" ? $worst_setup : $worst_hold}]
if {[info exists ::env(RETIME_REFERENCE)]} {
  set tolerance [expr {[info exists ::env(RETIME_TOLERANCE)] ? $::env(RETIME_TOLERANCE) : 3.0}]
  set apart [expr {abs($worst - $::env(RETIME_REFERENCE))}]
  puts [format "reference %s %.1f ps, this run %.1f ps, %.1f ps apart (at most %.1f)" $check_name \
    $::env(RETIME_REFERENCE) $worst $apart $tolerance]
  if {$apart > $tolerance} {
    error [format "worst %s %.1f ps is %.1f ps from the reference %.1f ps" $check_name $worst $apart \
      $::env(RETIME_REFERENCE)]
  }
}

# instances of the pins
set kinds [dict create]
proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_property $pin instance]]
}
proc kind_of {pin} {
  global kinds
  set instance [instance_of $pin]
  if {$instance eq ""} {
    return port
  }
  if {![dict exists $kinds $instance]} {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $master]} {
      dict set kinds $instance macro
    } elseif {$master eq "l3_bank"} {
      dict set kinds $instance bank
    } elseif {[regexp {^(S?DFF|SDF|ICG|DHL|DLL)} $master]} {
      dict set kinds $instance register
    } else {
      dict set kinds $instance cell
    }
  }
  return [dict get $kinds $instance]
}

# The register or bus of an end, without its bit and the synthesis suffix.
proc register_of {name} {
  if {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
    if {[string match u_bank_* $instance]} {
      return $instance/[regsub {\[\d+\]$} $pin ""]
    }
    set name [regsub {\$.*$} $instance ""]
  }
  return [regsub {\[\d+\]$} $name ""]
}
proc port_bus {name} {
  return [regsub {\[\d+\]$} $name ""]
}

# classes
# Scan links come first at both levels: paths into scan inputs, from scan_in and to scan_out.
# They are timed in func too, and would otherwise swamp the register classes.
if {$level eq "bank"} {
  set classes {input output loop sram register scan}
  set class_names {input "input ports to registers" output "registers to output ports"
    loop "replacement loop" sram "into and out of SRAM macros" register "register to register"
    scan "scan links"}
} else {
  set classes {north_in north_out south_in south_out ring_in ring_out ring spine_bank bank_spine spine
    scan other}
  set class_names {north_in "north inputs to registers" north_out "registers to north outputs"
    south_in "south inputs to registers" south_out "registers to south outputs"
    ring_in "ring_in to registers" ring_out "registers to ring_out" ring "ring stage to stage"
    spine_bank "spine to bank" bank_spine "bank to spine" spine "spine register to register"
    scan "scan links" other "other"}
}
set north_inputs {req_valid req_data rsp_ready}
set north_outputs {req_ready rsp_valid rsp_data rsp_hdr}
set south_inputs {miss_ready fill_valid fill_data fill_hdr wb_ready}
set south_outputs {miss_valid miss_data fill_ready wb_valid wb_data wb_hdr}

proc classify {start end} {
  global level north_inputs north_outputs south_inputs south_outputs
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_kind [kind_of $start]
  set end_kind [kind_of $end]
  set start_instance [instance_of $start]
  set end_instance [instance_of $end]
  foreach pattern {*/SI scan_out* */scan_in*} {
    if {[string match $pattern $end_name]} {
      return scan
    }
  }
  foreach pattern {scan_in* */scan_out*} {
    if {[string match $pattern $start_name]} {
      return scan
    }
  }
  if {$level eq "bank"} {
    if {$start_kind eq "port"} {
      return input
    }
    if {$end_kind eq "port"} {
      return output
    }
    if {[string match u_repl.* $start_instance] || [string match u_repl.* $end_instance]} {
      return loop
    }
    if {$start_kind eq "macro" || $end_kind eq "macro"} {
      return sram
    }
    return register
  }
  if {$start_kind eq "port"} {
    set bus [port_bus $start_name]
    if {$bus in $north_inputs} {
      return north_in
    }
    if {$bus in $south_inputs} {
      return south_in
    }
    if {$bus eq "ring_in"} {
      return ring_in
    }
    return other
  }
  if {$end_kind eq "port"} {
    set bus [port_bus $end_name]
    if {$bus in $north_outputs} {
      return north_out
    }
    if {$bus in $south_outputs} {
      return south_out
    }
    if {$bus eq "ring_out"} {
      return ring_out
    }
    return other
  }
  if {[string match u_ring.* $start_instance] && [string match u_ring.* $end_instance]} {
    return ring
  }
  if {$end_kind eq "bank" && $start_kind ne "bank"} {
    return spine_bank
  }
  if {$start_kind eq "bank" && $end_kind ne "bank"} {
    return bank_spine
  }
  if {$start_kind eq "register" && $end_kind eq "register"} {
    return spine
  }
  return other
}

# worst path of every endpoint
set path_ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1]
set endpoint_count [llength [sta::endpoints]]
set ends [dict create]
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set name [get_full_name $end]
  if {[dict exists $ends $name]} {
    error "endpoint $name has two worst paths"
  }
  dict set ends $name [dict create class [classify $start $end] start [get_full_name $start] \
    slack [get_property $path_end slack]]
}

# The path ends of a search live only until the next search, so a path is found again when it is
# taken apart.
proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "no single pin or port $name"
  }
  return $pin
}
proc worst_path {name} {
  global check
  set path_end [lindex [find_timing_paths -to [pin_named $name] -path_delay $check] 0]
  if {$path_end eq ""} {
    error "no $check path to $name"
  }
  return $path_end
}

# endpoints without a check
# Outputs of cells that drive nothing, such as unused carries, end the graph without a check.
set unloaded_outputs 0
set untimed_inputs {}
foreach vertex [sta::endpoints] {
  set pin [$vertex pin]
  set name [get_full_name $pin]
  if {[dict exists $ends $name]} continue
  if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
    incr unloaded_outputs
  } else {
    lappend untimed_inputs $name
  }
}
puts [format "%d endpoints: %d with a timed %s path, %d unloaded cell outputs, %d other without a path%s" \
  $endpoint_count [dict size $ends] $check_name $unloaded_outputs [llength $untimed_inputs] \
  [expr {[llength $untimed_inputs] ? ", first [lindex $untimed_inputs 0]" : ""}]]

# parts of the late paths
# The tool's split of each late path: launch (clock to output, or the input budget), logic,
# buffers, wire, the wire that the best-buffered route over the straight distance would take, and
# skew. The parts and the slack come from one timer, so a slack that differs marks a wrong join.
set part_names {launch logic buffer wire other best_wire skew uncertainty setup distance length register}
if {$check eq "max"} {
  report_failing_paths -format tsv -bits -slack_max 1e9 -file $out/parts.tsv
  set channel [open $out/parts.tsv]
  set header [split [gets $channel] \t]
  foreach column [concat end slack $part_names] {
    if {[lsearch -exact $header $column] < 0} {
      error "no column $column in the failing path report"
    }
  }
  set joined 0
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      error "unparsed line in the failing path report: $line"
    }
    set row [dict create]
    foreach column $header value $fields {
      dict set row $column $value
    }
    set name [dict get $row end]
    if {![dict exists $ends $name]} {
      error "the failing path report names $name, which has no timed path"
    }
    if {abs([dict get $row slack] - [dict get $ends $name slack]) > 0.15} {
      error "slack of $name is [dict get $row slack] in the failing path report, [dict get $ends $name slack] in the paths"
    }
    foreach column $part_names {
      dict set ends $name $column [dict get $row $column]
    }
    incr joined
  }
  close $channel
  if {$joined != [dict size $ends]} {
    error "the failing path report has $joined of [dict size $ends] endpoints"
  }
}

# split of a path by kind of stage and threshold voltage
# Hold buffers go by the repair's instance names (hold*), the other buffers and inverters are
# repeaters, and a register's or macro's own arc is launch.
proc path_split {path_end} {
  set split [dict create logic 0.0 repeater 0.0 hold 0.0 wire 0.0 L 0.0 R 0.0 SL 0.0 cells 0]
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      set instance [instance_of $pin]
      if {$instance ne "" && $instance eq [instance_of $previous_pin] && [get_property $pin direction] eq "output"} {
        set master [get_property [get_property $pin instance] ref_name]
        if {[kind_of $pin] ne "cell"} {
          set kind launch
        } elseif {[string match hold* $instance]} {
          set kind hold
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set kind repeater
        } else {
          set kind logic
        }
        if {$kind ne "launch"} {
          dict incr split cells
          dict set split $kind [expr {[dict get $split $kind] + $delay}]
          if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            dict set split $vt [expr {[dict get $split $vt] + $delay}]
          }
        }
      } else {
        dict set split wire [expr {[dict get $split wire] + $delay}]
      }
    }
    set previous [list $pin $arrival]
  }
  return $split
}

# histogram bins of 25 ps
set bin_top [expr {[info exists ::env(RETIME_BIN_TOP)] ? $::env(RETIME_BIN_TOP) : 300}]
proc bin_labels {} {
  global bin_top
  set labels {<0}
  for {set low 0} {$low < $bin_top} {incr low 25} {
    lappend labels $low-[expr {$low + 25}]
  }
  lappend labels >=$bin_top
  return $labels
}
proc histogram {slacks} {
  global bin_top
  set counts [lrepeat [expr {$bin_top / 25 + 2}] 0]
  foreach slack $slacks {
    if {$slack < 0} {
      set bin 0
    } elseif {$slack >= $bin_top} {
      set bin [expr {[llength $counts] - 1}]
    } else {
      set bin [expr {int($slack / 25) + 1}]
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  return $counts
}

# table by class
set channel [open $out/endpoints.tsv w]
puts $channel [join [concat class end start slack $part_names] \t]
dict for {name end} $ends {
  set row [list [dict get $end class] $name [dict get $end start] [format %.1f [dict get $end slack]]]
  foreach column $part_names {
    lappend row [expr {[dict exists $end $column] ? [dict get $end $column] : ""}]
  }
  puts $channel [join $row \t]
}
close $channel

set by_class [dict create]
foreach class $classes {
  dict set by_class $class {}
}
dict for {name end} $ends {
  dict lappend by_class [dict get $end class] $name
}
set channel [open $out/classes.tsv w]
puts $channel [join [concat class endpoints worst failing [bin_labels]] \t]
puts "$check_name at $corner, [format %.0f $period] ps, by class (endpoints, worst slack, failing, counts in 25 ps bins [join [bin_labels] { }])"
set failing_classes {}
foreach class $classes {
  set names [dict get $by_class $class]
  set slacks {}
  foreach name $names {
    lappend slacks [dict get $ends $name slack]
  }
  set counts [histogram $slacks]
  set failing [lindex $counts 0]
  set worst_text [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
  puts [format "  %-30s %6d %8s %6d  %s" [dict get $class_names $class] [llength $names] $worst_text $failing \
    [join $counts " "]]
  puts $channel [join [concat $class [llength $names] $worst_text $failing $counts] \t]
  if {$failing > 0} {
    lappend failing_classes $class
  }
}
close $channel

# worst registers of each failing class
# Ten distinct registers or buses, each by its worst bit, with the count of its failing bits.
set list_count [expr {[info exists ::env(RETIME_LIST)] ? $::env(RETIME_LIST) : 10}]
set channel [open $out/worst.tsv w]
puts $channel [join {class register bits end start slack launch logic repeater hold wire best_wire skew distance
  L R SL} \t]
foreach class $failing_classes {
  set names [lsort -command {apply {{a b} {
    expr {[dict get $::ends $a slack] < [dict get $::ends $b slack] ? -1 : 1}}}} [dict get $by_class $class]]
  set registers [dict create]
  foreach name $names {
    if {[dict get $ends $name slack] >= 0} break
    dict lappend registers [register_of $name] $name
  }
  puts "worst of [dict get $class_names $class] ([dict size $registers] registers or buses fail)"
  puts "  slack  bits  end <- start: launch logic repeater hold wire (best) skew, distance um, L/R/SL ps"
  set listed 0
  dict for {register members} $registers {
    if {$listed == $list_count} break
    set name [lindex $members 0]
    set end [dict get $ends $name]
    set path_end [worst_path $name]
    set split [path_split $path_end]
    set launch [expr {[dict exists $end launch] ? [dict get $end launch] : "-"}]
    set best [expr {[dict exists $end best_wire] ? [dict get $end best_wire] : "-"}]
    set skew [expr {[dict exists $end skew] ? [dict get $end skew] : [format %.1f [expr {[$path_end clk_skew] * 1e12}]]}]
    set distance [expr {[dict exists $end distance] ? [dict get $end distance] : "-"}]
    puts [format "  %6.1f %4d  %s <- %s: %s %.1f %.1f %.1f %.1f (%s) %s, %s, %.0f/%.0f/%.0f" [dict get $end slack] \
      [llength $members] $name [dict get $end start] $launch [dict get $split logic] [dict get $split repeater] \
      [dict get $split hold] [dict get $split wire] $best $skew $distance [dict get $split L] [dict get $split R] \
      [dict get $split SL]]
    set row [list $class $register [llength $members] $name [dict get $end start] [format %.1f [dict get $end slack]] \
      $launch]
    foreach part {logic repeater hold wire} {
      lappend row [format %.1f [dict get $split $part]]
    }
    lappend row $best $skew $distance
    foreach vt {L R SL} {
      lappend row [format %.1f [dict get $split $vt]]
    }
    puts $channel [join $row \t]
    incr listed
  }
}
close $channel

# parts of the failing ends by class
# Means over every failing end of a class: how much of its late path is wire against the
# best-buffered straight route, how much is hold padding, and how much sits in LVT and RVT cells
# that an SLVT cell of the same footprint could take.
if {$check eq "max" && [llength $failing_classes]} {
  puts "failing ends by class: count, mean launch, logic, repeater, hold, wire, best wire, skew, LVT+RVT cell delay (ps)"
  foreach class $failing_classes {
    set sums [dict create count 0 launch 0.0 logic 0.0 repeater 0.0 hold 0.0 wire 0.0 best_wire 0.0 skew 0.0 slow 0.0]
    foreach name [dict get $by_class $class] {
      set end [dict get $ends $name]
      if {[dict get $end slack] >= 0} continue
      set split [path_split [worst_path $name]]
      dict incr sums count
      foreach part {launch best_wire skew} {
        dict set sums $part [expr {[dict get $sums $part] + [dict get $end $part]}]
      }
      foreach part {logic repeater hold wire} {
        dict set sums $part [expr {[dict get $sums $part] + [dict get $split $part]}]
      }
      dict set sums slow [expr {[dict get $sums slow] + [dict get $split L] + [dict get $split R]}]
    }
    set count [dict get $sums count]
    set means {}
    foreach part {launch logic repeater hold wire best_wire skew slow} {
      lappend means [format %.1f [expr {[dict get $sums $part] / $count}]]
    }
    puts [format "  %-30s %6d  %s" [dict get $class_names $class] $count [join $means " "]]
  }
}

# port budgets of the bank
# Each budget is set on every data input and output from the same reference pin as the
# constraints, the worst port path to each endpoint is timed again, and the budget of the
# constraints is put back.
if {$level eq "bank" && $check eq "max" && [info exists ::env(RETIME_BUDGETS)]} {
  set data_inputs [all_inputs -no_clocks]
  set data_outputs [all_outputs]
  set base_budget [expr {[info exists ::env(RETIME_BASE_BUDGET)] ? $::env(RETIME_BASE_BUDGET) : 800}]
  set channel [open $out/budgets.tsv w]
  puts $channel [join [concat budget side endpoints worst failing [bin_labels]] \t]
  puts "bank port paths by budget (endpoints, worst slack, failing, counts in 25 ps bins [join [bin_labels] { }])"
  foreach budget [concat $::env(RETIME_BUDGETS) $base_budget] {
    set_input_delay {*}$::outside -max $budget $data_inputs
    set_output_delay {*}$::outside -max $budget $data_outputs
    foreach side {input output} {
      if {$side eq "input"} {
        set paths [find_timing_paths -from $data_inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -to $data_outputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
      }
      set slacks {}
      foreach path_end $paths {
        if {[string match */SI [get_full_name [get_property $path_end endpoint]]]} continue
        if {[string match scan_* [get_full_name [get_property $path_end startpoint]]]} continue
        if {[string match scan_* [get_full_name [get_property $path_end endpoint]]]} continue
        lappend slacks [get_property $path_end slack]
      }
      set counts [histogram $slacks]
      set worst_port [tcl::mathfunc::min {*}$slacks]
      puts [format "  %4d ps %-6s %6d %8.1f %6d  %s" $budget $side [llength $slacks] $worst_port [lindex $counts 0] \
        [join $counts " "]]
      puts $channel [join [concat $budget $side [llength $slacks] [format %.1f $worst_port] [lindex $counts 0] $counts] \t]
    }
  }
  close $channel
  set restored [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {abs($restored - $worst_setup) > 0.05} {
    error [format "worst setup %.1f ps after the budgets were put back, %.1f ps before" $restored $worst_setup]
  }

  # slack of each port, for the split against the spine
  set channel [open $out/ports.tsv w]
  puts $channel [join {port direction slack} \t]
  foreach port [concat $data_inputs $data_outputs] {
    set name [get_full_name $port]
    if {[string match scan_* $name]} continue
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack > 1e6} continue
    puts $channel [join [list $name [get_property $port direction] [format %.1f $slack]] \t]
  }
  close $channel
}

# the spine's share of the bank's port budget
# At a bank pin the slice times the whole path, the spine's part and the bank's from its view.
# With the bank's own slack at that port under the budget B, the spine's part counted as a
# budget is B + bank slack - whole slack, for an input as for an output.
if {$level eq "slice" && $check eq "max" && [info exists ::env(RETIME_BANK_PORTS)]} {
  set base_budget [expr {[info exists ::env(RETIME_BASE_BUDGET)] ? $::env(RETIME_BASE_BUDGET) : 800}]
  set bank_slack [dict create]
  set channel [open $::env(RETIME_BANK_PORTS)]
  if {[gets $channel] ne "port\tdirection\tslack"} {
    error "$::env(RETIME_BANK_PORTS) is no port table of the bank"
  }
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port direction slack
    dict set bank_slack $port [list $direction $slack]
  }
  close $channel
  set channel [open $out/split.tsv w]
  puts $channel [join {pin direction bank_slack whole_slack spine_share} \t]
  set shares [dict create input {} output {}]
  set limits [dict create input {} output {}]
  dict for {port value} $bank_slack {
    lassign $value direction slack
    set whole {}
    foreach instance [get_cells -filter "ref_name == l3_bank" *] {
      set pin [get_pins -quiet [get_full_name $instance]/$port]
      if {$pin eq ""} {
        error "no pin $port on [get_full_name $instance]"
      }
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < 1e6} {
        lappend whole $pin_slack
      }
    }
    if {![llength $whole]} continue
    set whole [tcl::mathfunc::min {*}$whole]
    set share [expr {$base_budget + $slack - $whole}]
    dict lappend shares $direction $share
    dict lappend limits $direction [expr {$base_budget + $slack}]
    puts $channel [join [list $port $direction $slack [format %.1f $whole] [format %.1f $share]] \t]
  }
  close $channel
  puts "split of the bank's port budget: the spine needs at least, the bank leaves at most (ps)"
  foreach direction {input output} {
    if {![llength [dict get $shares $direction]]} {
      error "no bank $direction pin is timed in the slice"
    }
    set shares_sorted [lsort -real -decreasing [dict get $shares $direction]]
    puts [format "  %-6s %4d pins: spine needs %.1f (tenth pin %.1f), bank leaves %.1f" $direction \
      [llength $shares_sorted] [lindex $shares_sorted 0] [lindex $shares_sorted 9] \
      [tcl::mathfunc::min {*}[dict get $limits $direction]]]
  }

  # Pins over a budget: those where the spine needs more, and those where the bank would fail.
  if {[info exists ::env(RETIME_BUDGETS)]} {
    puts "bank pins over each budget: spine short (pins, worst ps), bank short (pins, worst ps)"
    foreach budget [concat $::env(RETIME_BUDGETS) $base_budget] {
      foreach direction {input output} {
        set spine_short [lmap share [dict get $shares $direction] {expr {$share > $budget ? $share - $budget : [continue]}}]
        set bank_short [lmap limit [dict get $limits $direction] {expr {$limit < $budget ? $budget - $limit : [continue]}}]
        puts [format "  %4d ps %-6s spine %4d %6.1f   bank %4d %6.1f" $budget $direction [llength $spine_short] \
          [expr {[llength $spine_short] ? [tcl::mathfunc::max {*}$spine_short] : 0}] [llength $bank_short] \
          [expr {[llength $bank_short] ? [tcl::mathfunc::max {*}$bank_short] : 0}]]
      }
    }
  }
}

# threshold voltage of the failing paths
# A trial only, never saved: every LVT and RVT logic cell and repeater on the worst path of a
# failing end takes its SLVT twin, which has the same footprint, and the trial goes round again
# on the ends that still fail. Registers, clock gates and hold buffers keep theirs, since
# registers stay LVT by the flow's rule and a faster hold buffer undoes its repair. Cells that
# the layout marks dont_touch, such as the port buffers, stay too. The fast corner's session
# takes the same swaps from the list to see what they cost in hold.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      incr cells
      if {$vt eq "SL"} {
        incr slvt
      }
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}
proc swap_cells {swaps} {
  dict for {instance master} $swaps {
    set cell [get_cells -quiet $instance]
    set library_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {[llength $cell] != 1 || $library_cell eq ""} {
      error "cannot swap $instance to $master"
    }
    replace_cell $cell $library_cell
  }
}
proc report_after {title property} {
  global classes class_names by_class ends
  puts "$title: endpoints failing before and after, worst slack before and after (ps)"
  foreach class $classes {
    set before_failing 0
    set after_failing 0
    set before_worst 1e9
    set after_worst 1e9
    foreach name [dict get $by_class $class] {
      set slack [dict get $ends $name slack]
      set after [get_property [pin_named $name] $property]
      incr before_failing [expr {$slack < 0}]
      incr after_failing [expr {$after < 0}]
      set before_worst [expr {min($before_worst, $slack)}]
      set after_worst [expr {min($after_worst, $after)}]
    }
    if {![llength [dict get $by_class $class]]} continue
    puts [format "  %-30s %6d %6d %8.1f %8.1f" [dict get $class_names $class] $before_failing $after_failing \
      $before_worst $after_worst]
  }
}

if {$check eq "max" && [llength $failing_classes] && [info exists ::env(RETIME_VT_TRIAL)]} {
  set share_before [slvt_share]
  set swaps [dict create]
  set block [ord::get_db_block]
  set untouchable [dict create]
  set rounds [expr {[info exists ::env(RETIME_VT_ROUNDS)] ? $::env(RETIME_VT_ROUNDS) : 3}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set new [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[kind_of $pin] ne "cell"} continue
        set instance [instance_of $pin]
        if {[string match hold* $instance] || [dict exists $swaps $instance] || [dict exists $new $instance]} continue
        if {[[$block findInst $instance] isDoNotTouch]} {
          dict set untouchable $instance 1
          continue
        }
        set master [get_property [get_property $pin instance] ref_name]
        if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt] && [llength [get_lib_cells -quiet */${stem}SL]]} {
          dict set new $instance ${stem}SL
        }
      }
    }
    if {![dict size $new]} break
    swap_cells $new
    set swaps [dict merge $swaps $new]
    puts [format "SLVT trial round %d: %d cells swapped, worst setup %.1f ps" $round [dict size $new] \
      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  set channel [open $out/slvt_swaps.tsv w]
  dict for {instance master} $swaps {
    puts $channel "$instance\t$master"
  }
  close $channel
  puts [format "SLVT trial: %d cells swapped (%d dont_touch left), SLVT share %.1f%% before, %.1f%% after" \
    [dict size $swaps] [dict size $untouchable] $share_before [slvt_share]]
  report_after "SLVT trial by class" slack_max
  puts "ends that still fail after the trial"
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count $list_count -endpoint_path_count 1] {
    set split [path_split $path_end]
    puts [format "  %6.1f  %s <- %s: logic %.1f repeater %.1f hold %.1f wire %.1f, %d cells, L/R/SL %.0f/%.0f/%.0f" \
      [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]] [dict get $split logic] [dict get $split repeater] \
      [dict get $split hold] [dict get $split wire] [dict get $split cells] [dict get $split L] [dict get $split R] \
      [dict get $split SL]]
  }
}

if {$check eq "min" && [info exists ::env(RETIME_VT_SWAPS)]} {
  set swaps [dict create]
  set channel [open $::env(RETIME_VT_SWAPS)]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2} {
      error "unparsed line in $::env(RETIME_VT_SWAPS): $line"
    }
    dict set swaps {*}$fields
  }
  close $channel
  if {![dict size $swaps]} {
    error "$::env(RETIME_VT_SWAPS) lists no swap"
  }
  swap_cells $swaps
  puts [format "SLVT trial from %s: %d cells swapped, worst hold %.1f ps" $::env(RETIME_VT_SWAPS) [dict size $swaps] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_after "SLVT trial by class" slack_min
}
