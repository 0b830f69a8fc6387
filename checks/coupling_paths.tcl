# paths by their pins
# The router and the timer both keep a path as its points, each a pin, its edge (^ or v) and its
# arrival in ps, and cut it into the same stages.
proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "no pin or port $name"
  }
  return $pin
}

proc path_points {end} {
  lmap point [get_property $end points] {
    list [get_full_name [$point pin]] [$point edge] [get_property $point arrival]
  }
}

proc edge_word {edge} {
  dict get {^ rise v fall} $edge
}

proc same_pins {one two} {
  expr {[lmap point $one {lrange $point 0 1}] eq [lmap point $two {lrange $point 0 1}]}
}

# paths found again
# Each path kept is sought again as a path group of its own, whose exception names its pins and
# edges, and the timer finds all the groups in one search. Groups only sort paths, so no slack
# moves. Where paths share pins, a group may still hold another path to the same end, and such a
# path is then found by a search forced through every pin, some 10 s in the slice. The groups
# are taken away first, since they slow each forced search fourfold, and the constraints have no
# exception of their own that this could take too. The worst paths to an end are no help: their
# list holds paths through the same pins whose arcs and clock credit are not those of the graph.

# The exception's pins from the given point on, and its end. A group leaves out the first pin,
# since a group whose exception names the pin where its paths start takes other paths to the same
# end as well. The second pin is a load of the first's net alone, so nothing is lost.
proc through_pins {points first} {
  set through {}
  foreach point [lrange $points $first end-1] {
    lassign $point pin edge
    lappend through -[edge_word $edge]_through [pin_object $pin]
  }
  lassign [lindex $points end] end edge
  lappend through -[edge_word $edge]_to [pin_object $end]
}

# The kept paths under the timing in force, as a dict of slack and points by index.
proc time_paths_kept {paths side} {
  set round [incr ::kept_rounds]
  dict for {index points} $paths {
    group_path -name kept_${round}_$index {*}[through_pins $points 1]
  }
  set timed {}
  set forced {}
  dict for {index points} $paths {
    set ends [find_timing_paths -path_delay $side -path_group kept_${round}_$index -group_path_count 1]
    if {[llength $ends] == 1 && [same_pins [set found [path_points [lindex $ends 0]]] $points]} {
      dict set timed $index [list [get_property [lindex $ends 0] slack] $found]
    } else {
      lappend forced $index
    }
  }
  dict for {index points} $paths {
    unset_path_exceptions {*}[through_pins $points 1]
  }
  foreach index $forced {
    set points [dict get $paths $index]
    set ends [find_timing_paths -path_delay $side {*}[through_pins $points 0] -group_path_count 1]
    if {[llength $ends] != 1 || ![same_pins [set found [path_points [lindex $ends 0]]] $points]} {
      error "no $side path through the [llength $points] points from [lindex $points 0 0] to [lindex $points end 0]"
    }
    dict set timed $index [list [get_property [lindex $ends 0] slack] $found]
  }
  puts [format "timed %d paths, %d of them by a forced search" [dict size $timed] [llength $forced]]
  return $timed
}
set kept_rounds 0

# stages
# A stage is a driver, its net, the arc into the driver and the wire to the path's next pin. A
# register's or a bank's stage starts at its clock pin, at the launching edge: the latest clock
# arrival there that comes before the driver's. An input port's stage is its wire alone, since the
# port's arrival already holds the delay of the driving cell that the constraints give it.
proc clock_arrival {driver arrival side} {
  set cell [get_cells -of_objects $driver]
  set clock_pins [get_pins -quiet -of_objects $cell -filter is_clock]
  set launch {}
  foreach pin $clock_pins {
    foreach edge {rise fall} {
      set time [get_property $pin arrival_${side}_$edge]
      if {[string is double -strict $time] && $time <= $arrival && ($launch eq "" || $time > [lindex $launch 1])} {
        set launch [list [get_full_name $pin] $time]
      }
    }
  }
  if {$launch eq ""} {
    error "no launching clock edge at [get_full_name $cell] before [get_full_name $driver]"
  }
  return $launch
}

proc is_port {name} {
  expr {![llength [get_pins -quiet $name]] && [llength [get_ports -quiet $name]] == 1}
}

# A top port's net has the port's name in these flat netlists.
proc pin_net {name} {
  if {[is_port $name]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [pin_object $name]]
  }
  if {[llength $net] != 1} {
    error "no net at $name"
  }
  get_full_name $net
}

proc is_driver {name} {
  set direction [get_property [pin_object $name] direction]
  expr {$direction eq ([is_port $name] ? "input" : "output")}
}

proc same_cell {one two} {
  expr {![is_port $one] && ![is_port $two] &&
    [get_full_name [get_cells -of_objects [pin_object $one]]] eq [get_full_name [get_cells -of_objects [pin_object $two]]]}
}

proc path_stages {points side} {
  set stages {}
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    lassign [lindex $points $index] pin edge arrival
    if {![is_driver $pin]} continue
    lassign [lindex $points $index+1] next - next_arrival
    set previous [lindex $points $index-1 0]
    if {[is_port $pin]} {
      set from [list - $arrival]
    } elseif {$index > 0 && [same_cell $previous $pin]} {
      set from [list $previous [lindex $points $index-1 2]]
    } else {
      set from [clock_arrival [pin_object $pin] $arrival $side]
    }
    lappend stages [list [pin_net $pin] [lindex $from 0] $pin $next [expr {$next_arrival - [lindex $from 1]}]]
  }
  return $stages
}
