# early clock for the input capture registers
# An input's minimum delay of 0 counts from the reference register's early clock edge, and
# the register that captures it is held to its own late edge. With no common-path credit
# between the two, the derates of the whole tree open about 45 ps at the fast corner, which
# hold repair would fill with buffers on every port bit. The leaves and clock gates that
# clock capture registers alone therefore climb the tree until their registers lead the mean
# arrival by capture_lead. The port registers' skew limit is 62.5 ps, and extracted wires
# read the lead up to 20 ps larger than the placement estimates here, so no climb may pass
# capture_limit. The caller loads the corners in slice_corners and has built the tree.
set capture_lead 25
set capture_limit 30
set block [ord::get_db_block]

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc master_is {inst pattern} {
  expr {$inst ne "" && [string match $pattern [[$inst getMaster] getName]]}
}

# registers and macros behind a clock net, through buffers and gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[master_is $inst BUF*] || [master_is $inst ICG*]} {
      lappend found {*}[clock_sinks [[output_pin $inst] getNet]]
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc clock_input {inst} {
  $inst findITerm [expr {[master_is $inst ICG*] ? "CLK" : "A"}]
}

# The lead is the most by which a unit's registers come before the mean, over the corners.
proc capture_unit_lead {inst} {
  foreach corner $::slice_corners {
    dict set mean $corner [mean_clock_arrival clk $corner]
  }
  set lead -1e9
  foreach sink [clock_sinks [[output_pin $inst] getNet]] {
    foreach corner $::slice_corners {
      with_output_to_variable text {
        report_arrival -scene $corner -digits 3 [get_pins $sink/CLK]
      }
      regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      set lead [expr {max($lead, [dict get $mean $corner] - ($early + $late) / 2)}]
    }
  }
  return $lead
}

# capture registers
# Registers whose D pin an input port reaches through buffers and at most two gates, and
# whose setup slack pays for twice the largest lead.
set capture {}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
  if {[$term getName] in {clk scan_en} || [string match scan_in* [$term getName]]} continue
  set nets [list [list [$term getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    lassign $next net gates
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [master_is $inst ICG*]} continue
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"
          && [get_property [get_pins [$iterm getName]] slack_max] > 2 * $capture_limit} {
          dict set capture [$inst getName] 1
        }
        continue
      }
      set depth [expr {[master_is $inst BUF*] || [master_is $inst INV*] ? $gates : $gates + 1}]
      if {$depth <= 2} {
        lappend nets [list [[output_pin $inst] getNet] $depth]
      }
    }
  }
}

# units
# The highest leaf buffer or clock gate whose registers are all capture registers. A leaf
# behind a gate stays behind it.
set units {}
dict for {name unused} $capture {
  set pin [[$block findInst $name] findITerm CLK]
  set unit ""
  while {1} {
    set driver [net_driver [$pin getNet]]
    if {![master_is $driver BUF*] && ![master_is $driver ICG*]} break
    set only_capture 1
    foreach sink [clock_sinks [[output_pin $driver] getNet]] {
      if {![dict exists $capture $sink]} {
        set only_capture 0
        break
      }
    }
    if {!$only_capture} break
    set unit $driver
    set pin [clock_input $driver]
  }
  if {$unit eq ""} continue
  set driver [net_driver [$pin getNet]]
  while {[master_is $driver BUF*]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {![master_is $driver ICG*]} {
    dict set units [$unit getName] 1
  }
}

# climb
# Each unit gets a clock buffer of its own, which then climbs a level a round: its input
# moves past the buffer that drives it, and it stands by that buffer's driver, so that the
# wire to the unit hangs on the new buffer and the tree above keeps its load. A level is
# 30 to 60 ps at the slow corner, so a climb that leads by more than capture_limit tries
# weaker buffers, which drive the wire more slowly, before it steps back and ends.
set weaker {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set climbing {}
dict for {name unused} $units {
  set inst [$block findInst $name]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [[clock_input $inst] getName]] \
    -buffer_name capture_clock_buffer -net_name capture_clock
  dict set climbing $name [net_driver [[clock_input $inst] getNet]]
}
while {[dict size $climbing]} {
  set moved {}
  dict for {name buffer} $climbing {
    set input [$buffer findITerm A]
    set driver [net_driver [$input getNet]]
    if {![master_is $driver BUF*]} {
      dict unset climbing $name
      continue
    }
    dict set moved $name [list [$input getNet] [$buffer getLocation] [[$buffer getMaster] getName]]
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    $buffer setLocation {*}[$driver getLocation]
  }
  estimate_parasitics -placement
  dict for {name back} $moved {
    set buffer [dict get $climbing $name]
    set unit [$block findInst $name]
    set lead [capture_unit_lead $unit]
    if {$lead <= $capture_limit} {
      if {$lead >= $capture_lead} {
        dict unset climbing $name
      }
      continue
    }
    foreach cell $weaker {
      replace_cell [get_cells [$buffer getName]] $cell
      estimate_parasitics -placement
      set lead [capture_unit_lead $unit]
      if {$lead <= $capture_limit} break
    }
    if {$lead > $capture_limit} {
      lassign $back net location cell
      replace_cell [get_cells [$buffer getName]] $cell
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $net
      $buffer setLocation {*}$location
    }
    dict unset climbing $name
  }
}
estimate_parasitics -placement

# A unit whose registers gain no lead drops its buffer.
set early 0
set least 1e9
set most -1e9
dict for {name unused} $units {
  set inst [$block findInst $name]
  set lead [capture_unit_lead $inst]
  if {$lead < 10} {
    set input [clock_input $inst]
    set buffer [net_driver [$input getNet]]
    set own [$input getNet]
    $input disconnect
    $input connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own
    continue
  }
  incr early
  set least [expr {min($least, $lead)}]
  set most [expr {max($most, $lead)}]
}
estimate_parasitics -placement
detailed_placement
puts [format "capture registers: %d, on %d leaves and gates of their own, %d clocked early by %.1f to %.1f ps" \
  [dict size $capture] [dict size $units] $early $least $most]
