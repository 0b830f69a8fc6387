set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. tools router.tcl]
set library $platform/lib/NLDM
set step $::env(RING_STEP)
set database $::env(RING_DATABASE)
set views $::env(RING_BANK_VIEWS)
set constraints $::env(RING_SDC)
set corner $::env(RING_CORNER)
set pair $::env(RING_PAIR)
set loads_file $::env(RING_LOADS)
set arrivals_file $::env(RING_ARRIVALS)
set tag [dict get {slow SS fast FF} $corner]
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]

if {$step ni {loads launch capture}} {
  error "unknown step $step"
}
set files [list $database $constraints $views/l3_bank.lef $views/l3_bank_$corner.lib]
if {$step eq "launch"} {
  lappend files $loads_file
}
if {$step eq "capture"} {
  lappend files $arrivals_file
}
foreach file $files {
  if {![file exists $file]} {
    error "no file $file"
  }
}

# The ring segment between two abutted slices runs from the upper slice's stage-2 registers
# through its ring_out to the lower slice's ring_in and stage-1 registers, bit i to bit i. Each
# slice is timed on its own final layout, so a pair takes three sessions of a corner. The loads
# step reads the lower slice's ring_in nets, the launch step times the upper slice's ring_out
# bits into those nets and writes their arrivals and slews, and the capture step starts the
# lower slice's ring_in bits from them. Launch and capture each time the pair plainly and with
# the router's coupling-aware delays, and carry both through the file. Times count from the
# clock edge at each slice's clk port, so the launch arrival holds the upper slice's tree and
# the capture the lower one's. The two ports are taken to see the edge at once, which the
# column's clock must provide.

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
# The database keeps the timing settings of the stage that wrote it, so they are cleared first.
# The SDC is read as before the tree, so that its port delays count from the clock edge and
# carry no reference pin, since the timer can't replace a delay that has one. In the pair,
# ring_in is driven by the upper slice's ring_out driver, and the timer can't take a driving
# cell off a port once set, so the SDC's all_inputs leaves ring_in out.
read_db $database
plain_timing
set ::clock_tree_built 0
rename all_inputs slice_inputs
proc all_inputs {args} {
  lmap port [slice_inputs {*}$args] {
    if {[string match {ring_in\[*} [get_full_name $port]]} continue
    set port
  }
}
read_sdc $constraints
rename all_inputs {}
rename slice_inputs all_inputs
set_propagated_clock [all_clocks]

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "the constraints define [llength $clocks] clocks, not one"
}
set clock [get_name [lindex $clocks 0]]
set period [get_property [lindex $clocks 0] period]

# parasitics with couplings
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules -pairs
set sums [coupling_sums]
dict with sums {}
if {$listed != $nets || $pairs == 0} {
  error "couplings listed on $listed of $nets nets, $pairs pairs"
}
puts [format "couplings: %d pairs on %d nets, %.0f of %.0f fF of wire coupled" $pairs $nets $coupled $wire]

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

# ring bits
set bits [lsort -integer [lmap port [get_ports -quiet {ring_out[*]}] {
  regexp {\[([0-9]+)\]$} [get_full_name $port] -> bit
  set bit
}]]
set inputs [get_ports -quiet {ring_in[*]}]
if {![llength $bits] || [llength $inputs] != [llength $bits]} {
  error "no ring path found: [llength $bits] ring_out and [llength $inputs] ring_in bits"
}
foreach bit $bits {
  if {![llength [get_ports -quiet "ring_in\[$bit\]"]]} {
    error "no ring path found: ring_out\[$bit\] has no ring_in\[$bit\]"
  }
}
set_load 0 $inputs

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $what"
  }
  return $value
}

proc clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return {}
  }
  get_pins -of_objects $cell -filter is_clock
}

# A file of one step for the next, a dict that names the database and the corner it was made on.
proc write_record {file record} {
  set channel [open $file.new w]
  puts $channel $record
  close $channel
  file rename -force $file.new $file
}

proc read_record {file what} {
  set channel [open $file]
  set record [string trim [read $channel]]
  close $channel
  if {[catch {dict size $record}] || ![dict exists $record corner] || ![dict exists $record bits]} {
    error "unread $what file $file"
  }
  if {[dict get $record corner] ne $::corner} {
    error "$what file $file is of the [dict get $record corner] corner, not $::corner"
  }
  if {[lsort -integer [dict keys [dict get $record bits]]] ne $::bits} {
    error "$what file $file lacks ring bits or has others"
  }
  return $record
}

# ring_in loads
# Each ring_in bit's net, from the port to the first cell of the lower slice, as the upper
# slice's driver sees it, on both sides. The timer gives the net's pin capacitance as a range
# over rise and fall.
if {$step eq "loads"} {
  set loads {}
  foreach bit $bits {
    set name "ring_in\[$bit\]"
    with_output_to_variable text {report_net -digits 5 $name}
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "no capacitance reported for net $name"
    }
    dict set loads $bit [dict create min $low max [expr {$high eq "" ? $low : $high}]]
  }
  write_record $loads_file [dict create database [file normalize $database] corner $corner bits $loads]
  set values [lmap bit $bits { dict get $loads $bit max }]
  puts [format "ring loads at %s: %d ring_in nets of %s, %.2f to %.2f fF" $tag [llength $bits] $pair \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  exit
}

# timings
# The plain timing, the coupling-aware timing at a factor of 1, which must read as the plain one
# so that the difference is the coupling alone, and the coupled timing at a factor of 2.
set models {plain 0 quiet 1 coupled 2}
proc model {name} {
  if {$name eq "plain"} {
    plain_timing
  } else {
    coupling_timing [dict get $::models $name]
  }
}

proc agree {plain quiet what} {
  set largest 0.0
  foreach a $plain b $quiet {
    set largest [expr {max($largest, abs($a - $b))}]
  }
  if {$largest > 0.05} {
    error [format "coupling-aware timing at a factor of 1 moves %s by up to %.2f ps" $what $largest]
  }
}

# ring_out half
# Each bit's latest and earliest arrival and slew at ring_out, from the clock edge, with its
# launch register and clock. Each ring_out bit carries its ring_in bit's net as a load at the
# pin, the larger of the net's rise and fall capacitance for setup and the smaller for hold.
# The SDC's outside loads and the output delay of ring_out go. Lumped there, the ring_in net adds
# no coupled share to the driver's edge, and its couplings count only on its own wire in the
# capture step, where no gate drives it.
if {$step eq "launch"} {
  set loads [read_record $loads_file loads]
  unset_output_delay -clock $clock [get_ports {ring_out[*]}]
  foreach bit $bits {
    set_load [dict get $loads bits $bit $side] [get_ports "ring_out\[$bit\]"]
  }

  set launch {}
  foreach name [dict keys $models] {
    model $name
    foreach bit $bits {
      set port [get_ports "ring_out\[$bit\]"]
      foreach bound {max min} {
        foreach edge {rise fall} {
          dict set launch $name $bit $bound $edge [number [get_property $port arrival_${bound}_$edge] "$edge arrival at ring_out\[$bit\]"]
          dict set launch $name $bit $bound ${edge}_slew [number [get_property $port slew_${bound}_$edge] "$edge slew at ring_out\[$bit\]"]
        }
      }
      set path [find_timing_paths -to $port -path_delay $side -unconstrained -group_path_count 1]
      if {[llength $path] != 1} {
        error "no ring path found to ring_out\[$bit\]"
      }
      set start [get_property $path startpoint]
      set clock_pin [clock_pin $start]
      if {[llength $clock_pin] != 1} {
        error "no ring path found: ring_out\[$bit\] starts at [get_full_name $start], no register"
      }
      dict set launch $name $bit register [get_full_name [get_cells -of_objects $start]]
      dict set launch $name $bit clock [number [get_property $clock_pin arrival_${side}_rise] "launch clock of ring_out\[$bit\]"]
      dict set launch $name $bit arrival [number [get_property $path arrival] "$check arrival at ring_out\[$bit\]"]
    }
  }

  set values {plain {} quiet {}}
  foreach name {plain quiet} {
    foreach bit $bits {
      foreach bound {max min} {
        foreach key {rise fall rise_slew fall_slew} {
          dict lappend values $name [dict get $launch $name $bit $bound $key]
        }
      }
    }
  }
  agree [dict get $values plain] [dict get $values quiet] "ring_out arrivals and slews"

  set bits_record {}
  foreach bit $bits {
    foreach name {plain coupled} {
      dict set bits_record $bit $name [dict get $launch $name $bit]
    }
  }
  write_record $arrivals_file [dict create database [file normalize $database] loads [dict get $loads database] \
    corner $corner period $period bits $bits_record]

  # The latest (setup) or earliest (hold) bit with coupling, in full.
  set order [lsort -real -index 1 [lmap bit $bits { list $bit [dict get $launch coupled $bit arrival] }]]
  set extreme [lindex [expr {$side eq "max" ? [lindex $order end] : [lindex $order 0]}] 0]
  report_checks -to [get_ports "ring_out\[$extreme\]"] -unconstrained -path_delay $side -format full_clock_expanded -digits 1 -fields {slew cap}
  foreach name {plain coupled} {
    set halves [lmap bit $bits { expr {[dict get $launch $name $bit arrival] - [dict get $launch $name $bit clock]} }]
    puts [format "ring launch at %s %s: ring_out half %.1f to %.1f ps, %d bits of %s" $tag \
      [dict get {plain "without coupling" coupled "with coupling"} $name] \
      [tcl::mathfunc::min {*}$halves] [tcl::mathfunc::max {*}$halves] [llength $bits] $pair]
  }
  exit
}

# ring_in half
# Each ring_in bit starts at its ring_out bit's arrival against the clock edge, driven by a ramp
# of the ring_out slew, under the timing that made the arrival. The upper slice must have timed
# its ring_out into this layout's ring_in nets, and under the same clock period.
set launch [read_record $arrivals_file arrivals]
if {[dict get $launch loads] ne [file normalize $database]} {
  error "arrivals file $arrivals_file was timed into the ring_in nets of [dict get $launch loads], not of [file normalize $database]"
}
if {abs([dict get $launch period] - $period) > 1e-3} {
  error "arrivals file $arrivals_file was timed at a period of [dict get $launch period], not $period"
}

proc start_ring_in {name} {
  foreach bit $::bits {
    set port [get_ports "ring_in\[$bit\]"]
    foreach bound {max min} {
      foreach edge {rise fall} {
        set_input_delay -clock $::clock -$bound -$edge [dict get $::launch bits $bit $name $bound $edge] $port
        set_input_transition -$bound -$edge [dict get $::launch bits $bit $name $bound ${edge}_slew] $port
      }
    }
  }
}

proc time_ring_in {name} {
  set records {}
  foreach bit $::bits {
    set path [find_timing_paths -from [get_ports "ring_in\[$bit\]"] -path_delay $::side -group_path_count 1]
    if {[llength $path] != 1} {
      error "no ring path found from ring_in\[$bit\]"
    }
    set end [get_property $path endpoint]
    set capture [clock_pin $end]
    if {[llength $capture] != 1} {
      error "no ring path found: ring_in\[$bit\] ends at [get_full_name $end], no register"
    }
    set out [dict get $::launch bits $bit [expr {$name eq "quiet" ? "plain" : $name}]]
    set entry [get_property [lindex [get_property $path points] 0] arrival]
    dict set records $bit [dict create bit $bit \
      slack [number [get_property $path slack] "$::check slack from ring_in\[$bit\]"] \
      launch [dict get $out clock] \
      out_half [expr {[dict get $out arrival] - [dict get $out clock]}] \
      in_half [expr {[get_property $path arrival] - $entry}] \
      capture [get_property $capture arrival_[dict get {max min min max} $::side]_rise] \
      from [dict get $out register] to [get_full_name [get_cells -of_objects $end]]]
  }
  return $records
}

set results {}
foreach name [dict keys $models] {
  model $name
  start_ring_in [expr {$name eq "quiet" ? "plain" : $name}]
  dict set results $name [time_ring_in $name]
}
agree [lmap bit $bits { dict get $results plain $bit slack }] [lmap bit $bits { dict get $results quiet $bit slack }] "$check slack from ring_in"

foreach bit $bits {
  set plain [dict get $results plain $bit]
  set coupled [dict get $results coupled $bit]
  puts [format "bit %3d %s slack %7.1f ps with coupling, %7.1f ps without: launch clock %6.1f, ring_out half %6.1f, ring_in half %6.1f, capture clock %6.1f, %s to %s" \
    $bit $check [dict get $coupled slack] [dict get $plain slack] \
    {*}[lmap key {launch out_half in_half capture from to} { dict get $coupled $key }]]
}

# slack
# The coupled timing is still in force, so the report shows the worst bit's ring_in half with
# coupling. Its ring_out half is in the launch step's log.
set summaries {}
foreach name {plain coupled} {
  set worst {}
  set failing 0
  dict for {bit record} [dict get $results $name] {
    if {[dict get $record slack] < 0} {
      incr failing
    }
    if {![dict size $worst] || [dict get $record slack] < [dict get $worst slack]} {
      set worst $record
    }
  }
  dict set summaries $name [dict merge $worst [dict create failing $failing]]
}
set worst [dict get $summaries coupled]
report_checks -from [get_ports "ring_in\[[dict get $worst bit]\]"] -path_delay $side -format full_clock_expanded -digits 1 -fields {slew cap}
foreach name {plain coupled} {
  puts [format "ring %s at %s: worst slack %.1f ps at bit %d %s, ring_out half %.1f ps, ring_in half %.1f ps, launch clock %.1f ps, capture clock %.1f ps, %d bits of %s" \
    $check $tag [dict get $summaries $name slack] [dict get $summaries $name bit] \
    [dict get {plain "without coupling" coupled "with coupling"} $name] \
    {*}[lmap key {out_half in_half launch capture} { dict get $summaries $name $key }] [llength $bits] $pair]
}
if {[dict get $worst failing]} {
  error [format "ring %s at %s below zero at bit %d with coupling: worst slack %.1f ps, %d of %d bits below zero, %s" \
    $check $tag [dict get $worst bit] [dict get $worst slack] [dict get $worst failing] [llength $bits] $pair]
}
