set platform $::env(PLATFORM_DIR)
set library $platform/lib/NLDM
set corner $::env(RING_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]
set netlist $::env(RING_NETLIST)
set spef $::env(RING_SPEF_DIR)/$tag.spef
set bank_view $::env(RING_BANK_VIEW)
set constraints $::env(RING_SDC)

foreach file [list $netlist $spef $bank_view $constraints] {
  if {![file exists $file]} {
    error "no file $file"
  }
}

# The ring segment between two abutted slices runs from the upper slice's stage-2 registers
# through its ring_out to the lower slice's ring_in and stage-1 registers, bit i to bit i.
# Both slices are this netlist on one clock root, so one slice stands for both. A first pass
# reads each ring_out bit's arrivals and slews, launch clock included, and a second pass starts
# the same ring_in bit from them. A wrapper of two instances would need the parasitics of the
# nets across it joined by hand and the SDC restated for its ports. The two slices' trees share
# no cell below the root, so there is no common-path credit to lose. Against such a wrapper
# timed flat, each bit's slack agreed within 0.4 ps at both corners.

# views of one corner
# The slice links by Liberty alone, each bank as the cell of its view. Tap, fill and decap
# cells have no Liberty and link as empty boxes.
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
# The SDC is read as before the tree, so that its port delays count from the clock edge and
# carry no reference pin, since the timer can't replace a delay that has one. Only the ring
# ports' delays are used here, and both are replaced below.
# In the pair, ring_in is driven by the upper slice's ring_out driver, and the timer can't take
# a driving cell off a port once set, so the SDC's all_inputs leaves ring_in out.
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

# unannotated nets
# Tie cells and drivers with no load have no wire to extract. Any other driver without
# parasitics, in whole or in part, fails the check.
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

# abutment
# The upper slice's ring_out driver sees its own net and the lower slice's ring_in net, and
# nothing else, so the SDC's outside loads go on both sides and each ring_out bit carries its
# ring_in bit's net as a load at the pin. Lumped there, the net shields the driver less than it
# does in the pair, so setup takes the larger of the pin's rise and fall capacitance and hold
# the smaller. The ring_out side's output delay goes too.
proc net_load {name side} {
  with_output_to_variable text {report_net -digits 5 $name}
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no capacitance reported for net $name"
  }
  expr {$side eq "max" && $high ne "" ? $high : $low}
}

set_load 0 $inputs
unset_output_delay -clock $clock [get_ports {ring_out[*]}]
foreach bit $bits {
  set_load [net_load "ring_in\[$bit\]" $side] [get_ports "ring_out\[$bit\]"]
}

proc clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return {}
  }
  get_pins -of_objects $cell -filter is_clock
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $what"
  }
  return $value
}

# first pass, the ring_out half
# Each bit's latest and earliest arrival and slew at ring_out, from the ideal clock edge, so
# the launch clock's latency is in it. Both sides are carried over, since the delay calculator
# times early paths with the late slews.
foreach bit $bits {
  set port [get_ports "ring_out\[$bit\]"]
  foreach bound {max min} {
    foreach edge {rise fall} {
      dict set launch $bit $bound $edge [number [get_property $port arrival_${bound}_$edge] "$edge arrival at ring_out\[$bit\]"]
      dict set launch $bit $bound ${edge}_slew [number [get_property $port slew_${bound}_$edge] "$edge slew at ring_out\[$bit\]"]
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
  dict set launch $bit register [get_full_name [get_cells -of_objects $start]]
  dict set launch $bit clock [number [get_property $clock_pin arrival_${side}_rise] "launch clock of ring_out\[$bit\]"]
  dict set launch $bit arrival [get_property $path arrival]
}

# second pass, the ring_in half
# Each ring_in bit starts at its ring_out bit's arrival against the clock edge, driven by a
# ramp of the ring_out slew.
foreach bit $bits {
  set port [get_ports "ring_in\[$bit\]"]
  foreach bound {max min} {
    foreach edge {rise fall} {
      set_input_delay -clock $clock -$bound -$edge [dict get $launch $bit $bound $edge] $port
      set_input_transition -$bound -$edge [dict get $launch $bit $bound ${edge}_slew] $port
    }
  }
}

set timed 0
set failing 0
set worst {}
foreach bit $bits {
  set path [find_timing_paths -from [get_ports "ring_in\[$bit\]"] -path_delay $side -group_path_count 1]
  if {[llength $path] != 1} continue
  set end [get_property $path endpoint]
  set capture [clock_pin $end]
  if {[llength $capture] != 1} {
    error "no ring path found: ring_in\[$bit\] ends at [get_full_name $end], no register"
  }
  incr timed
  set slack [number [get_property $path slack] "$check slack from ring_in\[$bit\]"]
  set entry [get_property [lindex [get_property $path points] 0] arrival]
  set record [dict create bit $bit slack $slack \
    launch [dict get $launch $bit clock] \
    out_half [expr {[dict get $launch $bit arrival] - [dict get $launch $bit clock]}] \
    in_half [expr {[get_property $path arrival] - $entry}] \
    capture [get_property $capture arrival_[dict get {max min min max} $side]_rise] \
    from [dict get $launch $bit register] to [get_full_name [get_cells -of_objects $end]]]
  puts [format "bit %3d %s slack %7.1f ps: launch clock %6.1f, ring_out half %6.1f, ring_in half %6.1f, capture clock %6.1f, %s to %s" \
    $bit $check $slack {*}[lmap key {launch out_half in_half capture from to} { dict get $record $key }]]
  if {$slack < 0} {
    incr failing
  }
  if {![dict size $worst] || $slack < [dict get $worst slack]} {
    set worst $record
  }
}
if {$timed < [llength $bits]} {
  error "fewer ring paths than bits: [llength $bits] bits, $timed paths from ring_in"
}

# slack
set worst_bit [dict get $worst bit]
report_checks -to [get_ports "ring_out\[$worst_bit\]"] -unconstrained -path_delay $side -format full_clock_expanded -digits 1 -fields {slew cap}
report_checks -from [get_ports "ring_in\[$worst_bit\]"] -path_delay $side -format full_clock_expanded -digits 1 -fields {slew cap}
set summary [format "ring %s at %s: worst slack %.1f ps at bit %d, ring_out half %.1f ps, ring_in half %.1f ps, launch clock %.1f ps, capture clock %.1f ps, %d bits" \
  $check $tag {*}[lmap key {slack bit out_half in_half launch capture} { dict get $worst $key }] $timed]
puts $summary
if {$failing} {
  error "ring $check at $tag below zero at bit $worst_bit: worst slack [format %.1f [dict get $worst slack]] ps, $failing of $timed bits below zero"
}
