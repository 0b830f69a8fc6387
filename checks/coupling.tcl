set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. tools router.tcl]
set level $::env(COUPLING_LEVEL)
set database $::env(COUPLING_DATABASE)
set sdc $::env(COUPLING_SDC)
set corner $::env(COUPLING_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set check [dict get {slow max fast min} $corner]
set name [dict get {max setup min hold} $check]
set mode func

proc present {files} {
  foreach file $files {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
}

# libraries of one corner
# The slice reads each bank as its LEF abstract and Liberty view, and the bank its cells and
# macros as its own stages do. With the views that the check writes under coupling, the banks'
# insides are coupled in both timings below, so the figures without coupling are those of the
# slice's own wires alone.
if {$level eq "slice"} {
  set library $platform/lib/NLDM
  set views $::env(COUPLING_BANK_VIEWS)
  set bank_lef $::env(COUPLING_BANK_LEF)
  present [list $database $sdc $bank_lef $views/l3_bank_$corner.lib]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $bank_lef
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  }
  read_liberty $views/l3_bank_$corner.lib
} else {
  present [list $database $sdc]
  set bank_corners $corner
  source [file join [file dirname [info script]] .. flow l3_bank libraries.tcl]
}

# final layout and constraints
# The database keeps the timing settings of the stage that wrote it, so they are cleared before
# the first figure. The port delays count from the mean clock arrival of the built tree.
read_db $database
plain_timing
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics with couplings
# Couplings are kept by their pair of nets, which names the aggressors. The coupling-aware
# timing takes each net's coupled share with or without the pairs.
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules -pairs
set sums [coupling_sums]
dict with sums {}
if {$listed != $nets || $pairs == 0} {
  error "couplings listed on $listed of $nets nets, $pairs pairs"
}
puts [format "couplings: %d pairs on %d nets, %.0f of %.0f fF of wire coupled" $pairs $nets $coupled $wire]

# stage delays
# For each driver, the delays of the cell arcs into it and of the wire arcs to its loads, on the
# side that the check reads. Both timings list the arcs in the same order.
set delay_names [dict get {max {delay_max_rise delay_max_fall} min {delay_min_rise delay_min_fall}} $check]
proc stage_delays {} {
  set stages {}
  foreach net [get_nets *] {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {$drivers eq ""} {
      set drivers [get_ports -of_objects $net -filter "direction == input"]
    }
    if {[llength $drivers] != 1} continue
    set cells {}
    foreach edge [get_timing_edges -to $drivers] {
      foreach property $::delay_names {
        lappend cells [get_property $edge $property]
      }
    }
    set wires {}
    foreach edge [get_timing_edges -from $drivers] {
      foreach property $::delay_names {
        lappend wires [get_property $edge $property]
      }
    }
    dict set stages [get_full_name $net] [list $cells $wires]
  }
  return $stages
}

proc largest_change {before after} {
  set largest 0.0
  foreach old $before new $after {
    if {![string is double -strict $old] || ![string is double -strict $new]} continue
    set change [expr {$::check eq "max" ? $new - $old : $old - $new}]
    set largest [expr {max($largest, $change)}]
  }
  return $largest
}

proc worst_slack {} {
  sta::time_sta_ui [sta::worst_slack_cmd $::check]
}

proc worst_end {} {
  set ends [find_timing_paths -path_delay $::check -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "no timed path for $::name"
  }
  get_full_name [[[lindex $ends 0] path] pin]
}

# paths across the boundary
# At the slice, the paths into the banks end at their inputs and those out of them pass their
# outputs. At the bank, they are the paths from its input ports and to its output ports.
if {$level eq "slice"} {
  set banks [get_cells -filter "ref_name == l3_bank" *]
  set crossings [list "into the banks" [list -to [get_pins -of_objects $banks -filter "direction == input"]] \
    "out of the banks" [list -through [get_pins -of_objects $banks -filter "direction == output"]]]
} else {
  set crossings [list "from the inputs" [list -from [all_inputs -no_clocks]] "to the outputs" [list -to [all_outputs]]]
}

proc crossing_slacks {} {
  set slacks {}
  foreach {crossing options} $::crossings {
    set ends [find_timing_paths -path_delay $::check -group_path_count 1 -endpoint_path_count 1 {*}$options]
    if {[llength $ends] != 1} {
      error "no timed path $crossing for $::name"
    }
    set end [lindex $ends 0]
    lappend slacks $crossing [list [sta::time_sta_ui [$end slack]] [get_full_name [[$end path] pin]]]
  }
  return $slacks
}

# plain timing
set plain [worst_slack]
set plain_end [worst_end]
set plain_failing [sta::endpoint_violation_count $check]
set plain_crossings [crossing_slacks]
set plain_stages [stage_delays]

# coupling-aware timing
# The router's coupling-aware delays are an estimate of its own, not sign-off's timing: the
# sign-off command applies no crosstalk, and reads release 1.0's slice at +80.4 ps of setup
# where this model reads -253.9 ps. A late edge is put off by the share of its net's wire
# capacitance that couples to other nets, weighed by the neighbours whose timing windows meet
# it, and an early edge comes sooner by that share, the input's slew and the driving gate. Slews
# and limits stay as extracted, and the model does not say how far a switching neighbour can
# disturb a quiet net. The same timing at a factor of 1 must read as the plain run, so that the
# difference is the coupling alone.
coupling_timing 1
set quiet [worst_slack]
if {abs($quiet - $plain) > 0.05} {
  error [format "coupling-aware timing at a factor of 1 moves %s slack from %.1f to %.1f ps" $name $plain $quiet]
}
coupling_timing 2
set coupled_slack [worst_slack]
set coupled_end [worst_end]
set coupled_failing [sta::endpoint_violation_count $check]
set coupled_crossings [crossing_slacks]
set coupled_stages [stage_delays]
puts [format "%s %s %s: worst slack %.1f ps at %s without coupling, %.1f ps at %s with coupling" \
  $mode $corner $name $plain $plain_end $coupled_slack $coupled_end]
puts [format "%s %s %s: %d ends below zero without coupling, %d with coupling" \
  $mode $corner $name $plain_failing $coupled_failing]
foreach {crossing before} $plain_crossings {
  lassign $before slack end
  lassign [dict get $coupled_crossings $crossing] coupled_crossing coupled_crossing_end
  puts [format "%s %s %s: %s, worst slack %.1f ps at %s without coupling, %.1f ps at %s with coupling" \
    $mode $corner $name $crossing $slack $end $coupled_crossing $coupled_crossing_end]
}

# worst paths with coupling
report_checks -path_delay $check -group_path_count 5 -digits 1 -fields {slew cap fanout net}

# layers and lengths
# Each net's metal on each layer, in um, and the run of two nets side by side on a layer: the
# overlap of parallel pieces no more than four pitches apart, edge to edge.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc pieces {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return {}
  }
  set pieces {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    lappend pieces [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $pieces
}

proc layer_lengths {pieces} {
  set lengths {}
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [expr {[dict get $lengths $layer] / double($::micron)}]
    if {$length >= 1} {
      lappend text [format "%s %.0f" $layer $length]
    }
  }
  return [join $text ", "]
}

proc side_by_side {victim aggressor} {
  set runs {}
  foreach a $victim {
    lassign $a layer ax0 ay0 ax1 ay1
    set reach [expr {4 * [[[ord::get_db_tech] findLayer $layer] getPitch]}]
    set vertical [expr {$ay1 - $ay0 > $ax1 - $ax0}]
    foreach b $aggressor {
      lassign $b other bx0 by0 bx1 by1
      if {$other ne $layer || ($by1 - $by0 > $bx1 - $bx0) != $vertical} continue
      if {$vertical} {
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
      } else {
        set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      }
      if {$gap >= 0 && $gap <= $reach && $run > 0} {
        dict incr runs $layer $run
      }
    }
  }
  set text {}
  foreach layer [lsort [dict keys $runs]] {
    set run [expr {[dict get $runs $layer] / double($::micron)}]
    if {$run >= 1} {
      lappend text [format "%s %.0f" $layer $run]
    }
  }
  return [expr {$text eq "" ? "none" : [join $text ", "]}]
}

# ends of a repeated net
# Walking back through buffers and inverters to the driver of logic, and forward while one load
# is a repeater, names the bus that a repeated net carries. Its ends are ports, and at the slice
# also the banks' pins.
set blocks [expr {$level eq "slice" ? "l3_bank" : ""}]
proc repeater {pin} {
  set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  expr {[get_property $master is_buffer] || [get_property $master is_inverter]}
}

proc ends_of {name} {
  set net [get_nets $name]
  for {set step 0} {$step < 30} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![repeater $driver]} break
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  set source [expr {$driver eq "" ? [get_full_name [get_ports -quiet -of_objects $net]] : [get_full_name $driver]}]
  set net [get_nets $name]
  for {set step 0} {$step < 30} {incr step} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set repeaters [lmap load $loads {expr {[repeater $load] ? $load : [continue]}}]
    if {[llength $repeaters] != 1} break
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $repeaters] -filter "direction == output"]]
  }
  set sinks [concat [get_ports -quiet -of_objects $net -filter "direction == output"] \
    [lmap load $loads {expr {[llength $loads] == 1 || [get_property [get_cells -of_objects $load] ref_name] in $::blocks ? $load : [continue]}}]]
  set sink [expr {$sinks eq "" ? "[llength $loads] loads" : [join [lmap sink $sinks {get_full_name $sink}] ", "]}]
  return "from $source to $sink"
}

# nets that coupling changes most
# Each net's change is that of its driver's worst arc and its worst wire arc, later for setup,
# sooner for hold. The nets of the worst paths come first, then those of the whole layout. A
# net's aggressors are its largest couplings as the extraction lists them; the timing also weighs
# them by their windows, which no report gives.
proc net_change {net} {
  set before [dict get $::plain_stages $net]
  set after [dict get $::coupled_stages $net]
  expr {[largest_change [lindex $before 0] [lindex $after 0]] + [largest_change [lindex $before 1] [lindex $after 1]]}
}

proc report_net {net} {
  set listing [net_couplings $net]
  dict with listing {}
  set victim [pieces $net]
  puts [format "  %s %.1f ps, %.1f of %.1f fF coupled, %s um, %s" $net [net_change $net] $coupled $wire \
    [layer_lengths $victim] [ends_of $net]]
  foreach neighbour [lrange [lsort -real -decreasing -index 1 $neighbours] 0 2] {
    lassign $neighbour other value
    set aggressor [pieces $other]
    puts [format "    aggressor %s %.2f fF, alongside %s um, %s um in all, %s" $other $value \
      [side_by_side $victim $aggressor] [layer_lengths $aggressor] [ends_of $other]]
  }
}

set direction [expr {$check eq "max" ? "later" : "sooner"}]
set path_nets {}
foreach end [find_timing_paths -path_delay $check -group_path_count 100 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $plain_stages [get_full_name $net]]} {
      dict set path_nets [get_full_name $net] [net_change [get_full_name $net]]
    }
  }
}
puts "$mode $corner: nets of the worst 100 paths that coupling makes most $direction"
foreach {net change} [lrange [lsort -real -decreasing -stride 2 -index 1 $path_nets] 0 19] {
  report_net $net
}
set changes {}
foreach net [dict keys $plain_stages] {
  lappend changes $net [net_change $net]
}
puts "$mode $corner: nets of the whole layout that coupling makes most $direction"
foreach {net change} [lrange [lsort -real -decreasing -stride 2 -index 1 $changes] 0 9] {
  report_net $net
}

if {$plain < 0} {
  error [format "%s %s %s slack %.1f ps at %s without coupling" $mode $corner $name $plain $plain_end]
}
if {$coupled_slack < 0} {
  error [format "coupling takes %s %s %s slack from %.1f to %.1f ps at %s" $mode $corner $name $plain $coupled_slack $coupled_end]
}
