set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] coupling_paths.tcl]
set rewriter [file join [file dirname [info script]] spef_couplings.tcl]
set library $platform/lib/NLDM
set corner $::env(BOUND_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]
set name [dict get {max setup min hold} $side]
set netlist $::env(BOUND_NETLIST)
set spef $::env(BOUND_SPEF)
set bank_view $::env(BOUND_BANK_VIEW)
set constraints $::env(BOUND_SDC)
set model $::env(BOUND_MODEL)
set folder $::env(BOUND_FOLDER)

foreach file [list $netlist $spef $bank_view $constraints $model] {
  if {![file exists $file]} {
    error "no file $file"
  }
}
if {[auto_execok tclsh] eq ""} {
  error "no tclsh for the SPEF rewrite"
}
file mkdir $folder

# views of one corner
# The slice links by Liberty alone, each bank as the cell of its view.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}
read_liberty $bank_view
read_verilog $netlist
link_design l3_slice
read_spef $spef

# constraints
# As in the router's session, the port delays count from the mean clock arrival of the tree.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "the constraints define [llength $clocks] clocks, not one"
}
set period [get_property [lindex $clocks 0] period]

# unannotated nets
# Tie cells and drivers with no load have no wire to extract. Any other driver without
# parasitics fails the check.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} continue
  if {[llength [get_pins -quiet $pin]] == 1} {
    if {[string match TIE* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} continue
    set net [get_nets -quiet -of_objects [get_pins $pin]]
  } elseif {[llength [get_ports -quiet $pin]] == 1} {
    set net [get_nets -quiet $pin]
  } else {
    error "unannotated driver $pin is neither a pin nor a port"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend missing $pin
  }
}
if {[llength $missing]} {
  error "no parasitics on [llength $missing] loaded nets, first [lindex $missing 0]"
}

# clock nets
# A net with a pin in the clock network keeps its couplings once on its own side.
set clock_nets {}
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::is_clock $pin]} {
      dict set clock_nets [get_full_name $net] 1
      break
    }
  }
}
set handle [open $folder/clock_nets w]
puts $handle [join [dict keys $clock_nets] \n]
close $handle

# model file
set paths {}
set handle [open $model]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[catch {llength $line}] || [lindex $line 0] ni {path point stage} ||
    [llength $line] != [dict get {path 6 point 6 stage 9} [lindex $line 0]]} {
    error "$model:$number: unread line: $line"
  }
  set index [lindex $line 1]
  switch [lindex $line 0] {
    path {
      lassign $line - - kind slack router_plain end
      dict set paths $index [dict create kind $kind model $slack router_plain $router_plain end $end points {} stages {}]
    }
    point {
      dict update paths $index path {
        dict lappend path points [list {*}[lrange $line 2 4]]
      }
    }
    stage {
      lassign $line - - net from driver next delay plain cured
      dict update paths $index path {
        dict lappend path stages [dict create net $net from $from driver $driver next $next model $delay router_plain $plain \
          cured $cured]
      }
    }
  }
}
close $handle
if {![dict size $paths]} {
  error "no paths in $model"
}

# timing of the paths under the parasitics read
proc time_paths {label {only {}}} {
  set wanted {}
  foreach index [expr {$only eq "" ? [dict keys $::paths] : $only}] {
    dict set wanted $index [dict get $::paths $index points]
  }
  dict for {index timed} [time_paths_kept $wanted $::side] {
    lassign $timed slack points
    dict set ::paths $index $label [dict create slack $slack stages [path_stages $points $::side]]
  }
}

# The worst and total slacks of both sides, and the slack of each of the worst 1000 ends of each
# side in order.
proc figures {} {
  set figures [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd max] \
    [sta::total_negative_slack_cmd min]]
  foreach check {max min} {
    foreach end [find_timing_paths -path_delay $check -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      lappend figures [get_full_name [$end pin]] [sta::time_ui_sta [get_property $end slack]]
    }
  }
  return $figures
}

# A file without couplings would bound nothing. A rewritten file is deleted once the timer has
# read it.
proc rewrite {output args} {
  set started [clock seconds]
  set text [exec tclsh $::rewriter -input $::spef -output $output {*}$args 2>@1]
  if {![regexp {^spef_couplings: ([0-9]+) couplings} $text -> couplings] || $couplings == 0} {
    error "no couplings rewritten in $::spef: $text"
  }
  puts "$text in [expr {[clock seconds] - $started}] s"
}

proc read_rewritten {file args} {
  read_spef {*}$args $file
  file delete $file
}

# plain timing
set plain_figures [figures]
time_paths plain

# self-test
# Each coupling grounded on both sides at a factor of 1 must time exactly as the sign-off file,
# which the timer grounds in the same way: the worst and total slacks of both sides and the
# slacks of the worst 1000 ends of each side, to 0.001 ps.
rewrite $folder/$tag.unit.spef -data 1 -clock 1
read_rewritten $folder/$tag.unit.spef
set differences 0
foreach before $plain_figures after [figures] {
  if {[string is double -strict $before] ? abs($before - $after) > 1e-15 : $before ne $after} {
    incr differences
  }
}
if {$differences} {
  error "self-test: the SPEF rewritten at a factor of 1 times unlike $spef in $differences figures"
}
puts [format "self-test: the SPEF rewritten at a factor of 1 times as %s, worst setup %.3f ps, hold %.3f ps, 1000 ends of each" \
  [file tail $spef] [sta::time_sta_ui [lindex $plain_figures 0]] [sta::time_sta_ui [lindex $plain_figures 1]]]

# bound
# Late arrivals read the data nets' couplings twice and early ones not at all, clock nets as
# extracted, so that the windows below run from the earliest to the latest edge the bound allows.
set bound_factor [dict get {max 2 min 0} $side]
rewrite $folder/$tag.twice.spef -data 2 -clock 1 -clock_nets $folder/clock_nets -listing $folder/$tag.pairs
rewrite $folder/$tag.none.spef -data 0 -clock 1 -clock_nets $folder/clock_nets
read_rewritten $folder/$tag.twice.spef -max
read_rewritten $folder/$tag.none.spef -min
time_paths bound
set failing [lmap {index path} $paths {expr {[dict get $path bound slack] < 0 ? $index : [continue]}}]

# windows
# A net's window runs from the earliest to the latest arrival at its drivers. It meets another
# window where the two overlap in some clock period. A driver held constant switches never, and a
# net without a driver or an arrival is taken to meet every window.
proc window {net} {
  if {[dict exists $::windows $net]} {
    return [dict get $::windows $net]
  }
  set object [get_nets -quiet $net]
  if {[llength $object] != 1} {
    error "net $net of the SPEF is not in the netlist"
  }
  set drivers [get_pins -quiet -of_objects $object -filter "direction == output"]
  foreach port [get_ports -quiet -of_objects $object -filter "direction == input"] {
    lappend drivers [sta::get_port_pin $port]
  }
  set times {}
  set quiet 1
  foreach driver $drivers {
    if {[sta::pin_sim_logic_value $driver] in {0 1}} continue
    set quiet 0
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
      set time [get_property $driver $property]
      if {[string is double -strict $time] && abs($time) < 1e6} {
        lappend times $time
      }
    }
  }
  set window [expr {$drivers ne "" && $quiet ? "quiet" : [llength $times] ? [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] : "open"}]
  dict set ::windows $net $window
  return $window
}

proc meets {one two} {
  if {"quiet" in [list $one $two]} {
    return 0
  }
  if {"open" in [list $one $two]} {
    return 1
  }
  lassign $one start end
  lassign $two other_start other_end
  expr {floor(($end - $other_start) / $::period) >= ceil(($start - $other_end) / $::period)}
}

proc window_text {window} {
  expr {[llength $window] == 2 ? [format "%.1f to %.1f ps" {*}$window] : $window}
}

set windows {}
set victims {}
foreach index $failing {
  foreach stage [dict get $paths $index bound stages] {
    dict set victims [lindex $stage 0] {}
  }
}
set handle [open $folder/$tag.pairs]
while {[gets $handle line] >= 0} {
  lassign $line net neighbour value
  if {[dict exists $victims $net]} {
    dict set victims $net $neighbour $value
  }
}
close $handle

set apart {}
dict for {net neighbours} $victims {
  if {![dict size $neighbours] || [dict exists $clock_nets $net]} continue
  set own [window $net]
  puts [format "victim %s: window %s, %.2f fF coupled to %d nets" $net [window_text $own] \
    [tcl::mathop::+ 0 {*}[dict values $neighbours]] [dict size $neighbours]]
  foreach {neighbour value} [lsort -stride 2 -index 1 -real -decreasing $neighbours] {
    set other [window $neighbour]
    set met [meets $own $other]
    puts [format "  aggressor %s %.3f fF, window %s, %s" $neighbour $value [window_text $other] [expr {$met ? "meets" : "apart"}]]
    if {!$met} {
      lappend apart [list $net $neighbour 1]
    }
  }
}

# refined bound
# Only the aggressors whose windows meet the victim's are counted twice for setup, or not at all
# for hold, and the others once.
if {[llength $failing]} {
  set handle [open $folder/$tag.apart w]
  foreach pair $apart {
    puts $handle [join $pair " "]
  }
  close $handle
  rewrite $folder/$tag.refined.spef -data $bound_factor -clock 1 -clock_nets $folder/clock_nets -pairs $folder/$tag.apart
  read_rewritten $folder/$tag.refined.spef -$side
  time_paths refined $failing
}

# figures of each path
dict for {index path} $paths {
  set text [format "path %d %s: plain %.1f ps, model %.1f ps, router plain %.1f ps, bound %.1f ps" $index [dict get $path kind] \
    [dict get $path plain slack] [dict get $path model] [dict get $path router_plain] [dict get $path bound slack]]
  if {[dict exists $path refined]} {
    append text [format ", refined bound %.1f ps" [dict get $path refined slack]]
  }
  puts "$text at [dict get $path end]"
}

# model against refined bound
# Each victim stage of a path below the bound, its delay in the model against the refined bound's.
# The model is optimistic where it is quicker for setup or slower for hold. An input port's stage
# is left out: its wire is all that the stage holds, while the coupling slows the port's driving
# cell, which the router's model leaves alone.
set compared 0
set ports 0
set optimistic {}
foreach index $failing {
  set path [dict get $paths $index]
  set timed [dict get $path refined stages]
  if {[llength $timed] != [llength [dict get $path stages]]} {
    error "path $index has [llength [dict get $path stages]] stages in the model file and [llength $timed] in the timer"
  }
  foreach stage [dict get $path stages] refined $timed plain [dict get $path plain stages] bound [dict get $path bound stages] {
    set net [dict get $stage net]
    if {[list [dict get $stage driver] [dict get $stage next]] ne [lrange $refined 2 3]} {
      error "path $index: stage [dict get $stage driver] to [dict get $stage next] of the model file is [lindex $refined 2] to [lindex $refined 3] in the timer"
    }
    if {![dict size [dict get $victims $net]] || [dict exists $clock_nets $net]} continue
    if {[dict get $stage from] eq "-"} {
      incr ports
      continue
    }
    incr compared
    set delay [dict get $stage model]
    set limit [lindex $refined 4]
    set short [expr {$side eq "max" ? $delay < $limit - 0.05 : $delay > $limit + 0.05}]
    puts [format "path %d stage %s%s: model %.1f ps, refined bound %.1f ps, bound %.1f ps, plain %.1f ps, router plain %.1f ps%s" \
      $index $net [expr {[dict get $stage cured] ? " (cured)" : ""}] $delay $limit [lindex $bound 4] [lindex $plain 4] \
      [dict get $stage router_plain] [expr {$short ? ", model optimistic" : ""}]]
    if {$short} {
      lappend optimistic [list $index $net $delay $limit]
    }
  }
}

set worst [lindex [lsort -real -index 1 [lmap {index path} $paths {list $index [dict get $path bound slack]}]] 0]
puts [format "coupling bound %s at %s: %d paths, worst bound slack %.1f ps at %s, %d below zero, %d victim stages compared and %d of input ports not, %d where the model is optimistic%s" \
  $name $tag [dict size $paths] [lindex $worst 1] [dict get $paths [lindex $worst 0] end] [llength $failing] $compared $ports \
  [llength $optimistic] [expr {[llength $failing] ? "" : ", since no path fails the bound"}]]
if {[llength $optimistic]} {
  lassign [lindex $optimistic 0] index net delay limit
  error [format "model optimistic on %d victim stages against the refined bound of %s at %s, first %s on path %d: %.1f ps against %.1f ps" \
    [llength $optimistic] $name $tag $net $index $delay $limit]
}
