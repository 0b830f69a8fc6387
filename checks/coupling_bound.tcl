set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. tools router.tcl]
source [file join [file dirname [info script]] coupling_paths.tcl]
set library $platform/lib/NLDM
set database $::env(BOUND_DATABASE)
set views $::env(BOUND_BANK_VIEWS)
set sdc $::env(BOUND_SDC)
set corner $::env(BOUND_CORNER)
set cured_file $::env(BOUND_CURED)
set output $::env(BOUND_MODEL)
set count $::env(BOUND_COUNT)
set tag [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]
set name [dict get {max setup min hold} $side]

foreach file [list $database $sdc $cured_file $views/l3_bank.lef $views/l3_bank_$corner.lib] {
  if {![file exists $file]} {
    error "no file $file"
  }
}

# views of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/l3_bank.lef
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}
read_liberty $views/l3_bank_$corner.lib

# final layout and constraints
# As in the coupling check, the database's timing settings are cleared first, and the port
# delays count from the mean clock arrival of the built tree.
read_db $database
plain_timing
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules -pairs
set sums [coupling_sums]
if {[dict get $sums listed] != [dict get $sums nets] || [dict get $sums pairs] == 0} {
  error "couplings listed on [dict get $sums listed] of [dict get $sums nets] nets, [dict get $sums pairs] pairs"
}
puts [format "couplings: %d pairs on %d nets, %.0f of %.0f fF of wire coupled" \
  [dict get $sums pairs] [dict get $sums nets] [dict get $sums coupled] [dict get $sums wire]]

# cured nets
set cured {}
set handle [open $cured_file]
foreach line [split [read $handle] \n] {
  set net [string trim $line]
  if {$net eq ""} continue
  if {[llength [get_nets -quiet $net]] != 1} {
    error "cured net $net is not in the layout"
  }
  dict set cured $net 1
}
close $handle

# paths under the model
# The worst ends by slack over all path groups, one path each, then the worst path through each
# cured net. A cured net's path that is already among the worst is kept once.
coupling_timing 2
set model_slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set paths {}
set ends [expr {$count > 0 ? [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] : {}}]
if {[llength $ends] < $count} {
  error "[llength $ends] ends timed for $name, fewer than $count"
}
foreach end [lrange $ends 0 $count-1] {
  lappend paths [dict create kind worst slack [get_property $end slack] points [path_points $end]]
}
foreach net [dict keys $cured] {
  set ends [find_timing_paths -path_delay $side -through [get_nets $net] -group_path_count 1]
  if {[llength $ends] != 1} {
    error "no $name path through the cured net $net"
  }
  set points [path_points [lindex $ends 0]]
  set known [lsearch -exact [lmap path $paths {lmap point [dict get $path points] {lrange $point 0 1}}] \
    [lmap point $points {lrange $point 0 1}]]
  if {$known >= 0} {
    set path [lindex $paths $known]
    if {"cured" ni [dict get $path kind]} {
      dict lappend path kind cured
      lset paths $known $path
    }
    continue
  }
  lappend paths [dict create kind cured slack [get_property [lindex $ends 0] slack] points $points]
}
if {![llength $paths]} {
  error "no paths to time: no worst ends asked for and no cured nets"
}
set paths [lmap path $paths {dict set path stages [path_stages [dict get $path points] $side]}]

# the same paths without coupling
plain_timing
set plain_slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set wanted {}
set index 0
foreach path $paths {
  dict set wanted [incr index] [dict get $path points]
}
set timed [time_paths_kept $wanted $side]
set index 0
set paths [lmap path $paths {
  lassign [dict get $timed [incr index]] slack points
  dict set path plain_slack $slack
  dict set path plain_points $points
  dict set path plain_stages [path_stages $points $side]
}]
puts [format "func %s %s: worst slack %.1f ps without coupling, %.1f ps with coupling" $corner $name $plain_slack $model_slack]

# model file
# One line for each path, point and stage, as Tcl lists. A stage names its net, the pin that it
# starts from, its driver and the path's next pin, then its delay with coupling and without, and
# whether its net is one of the cured.
set handle [open $output w]
set index 0
foreach path $paths {
  incr index
  set points [dict get $path points]
  set stages [dict get $path stages]
  set kind [join [dict get $path kind] ,]
  set slack [dict get $path slack]
  set path_plain [dict get $path plain_slack]
  puts $handle [list path $index $kind [format %.3f $slack] [format %.3f $path_plain] [lindex $points end 0]]
  foreach point $points plain_point [dict get $path plain_points] {
    lassign $point pin edge arrival
    puts $handle [list point $index $pin $edge [format %.3f $arrival] [format %.3f [lindex $plain_point 2]]]
  }
  foreach stage $stages plain_stage [dict get $path plain_stages] {
    lassign $stage net from driver next delay
    puts $handle [list stage $index $net $from $driver $next [format %.3f $delay] [format %.3f [lindex $plain_stage 4]] \
      [dict exists $cured $net]]
  }
  puts [format "path %d %s: %.1f ps with coupling, %.1f ps without, %d stages, to %s" $index $kind $slack \
    $path_plain [llength $stages] [lindex $points end 0]]
}
close $handle
puts "model file: [llength $paths] paths, [dict size $cured] cured nets, written to $output"
