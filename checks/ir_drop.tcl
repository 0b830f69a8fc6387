set level $::env(IR_LEVEL)
set database $::env(IR_DATABASE)
set limits_file $::env(IR_LIMITS)
set constraints $::env(IR_CONSTRAINTS)
set bank_power_file $::env(IR_BANK_POWER)
set folder $::env(IR_FOLDER)
set inputs [list $database $limits_file $constraints]
if {$level eq "slice"} {
  set sources_file $::env(IR_SOURCES)
  lappend inputs $sources_file
}
foreach file $inputs {
  if {![file exists $file]} {
    error "no file $file"
  }
}
if {$level eq "slice" && ![file exists $bank_power_file]} {
  error "no bank power in $bank_power_file: run the bank's check first"
}

# share and macro figures
# Of the limits file only ir_drop_pct under [limits] and the macro_mw keys under [power] are read.
set limit ""
set figures [dict create]
set table ""
set channel [open $limits_file]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {[regexp {^\[+ *([A-Za-z0-9_.]+) *\]+$} $line -> table]} {
    continue
  }
  if {$table eq "power" && [string match macro_mw.* $line]} {
    if {![regexp {^macro_mw\.([A-Za-z0-9_]+) *= *([^ ]+)$} $line -> macro value] || ![string is double -strict $value]} {
      error "unparsed line in $limits_file: $line"
    }
    dict set figures $macro [expr {$value * 1e-3}]
  } elseif {$table eq "limits" && [string match ir_drop_pct* $line]} {
    if {![regexp {^ir_drop_pct *= *([^ ]+)$} $line -> limit] || ![string is double -strict $limit]} {
      error "unparsed line in $limits_file: $line"
    }
  }
}
close $channel
if {$limit eq ""} {
  error "no ir_drop_pct under \[limits\] in $limits_file"
}

source flow/l3_$level/libraries.tcl
read_db $database
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# macro powers
# Every macro counts as accessed, at its figure in the limits file. A bank instance at the slice
# draws the whole power that the bank's own check measured.
if {$level eq "slice"} {
  set channel [open $bank_power_file]
  set bank_power [string trim [read $channel]]
  close $channel
  if {![string is double -strict $bank_power] || $bank_power <= 0} {
    error "no bank power in $bank_power_file: \"$bank_power\""
  }
  dict set figures l3_bank $bank_power
}
set macros 0
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![dict exists $figures [$master getName]]} {
    error "no power figure for [$master getName] in $limits_file"
  }
  set power [dict get $figures [$master getName]]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  incr macros
  set macro_power [expr {$macro_power + $power}]
}
puts [format "macros: %d drawing %.1f mW" $macros [expr {$macro_power * 1e3}]]

# top layer of each rail
proc top_layer {net} {
  set top NULL
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && ($top eq "NULL" || [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel])} {
        set top [$box getTechLayer]
      }
    }
  }
  if {$top eq "NULL"} {
    error "[$net getName] has no straps"
  }
  return $top
}

# sources
# The solver feeds a net that has ports over its port shapes on the top layer, and then ignores
# its source settings. The bank's ports are its whole M6 straps, where the slice feeds it. The
# slice's ports are its whole M9 straps, so the slice is fed at the bump points that its power
# stage lists instead. Each point stands for 1.6 um of strap, the points' spacing, so that the
# ten points of a strap under a bump cover the bump's 16 um.
if {$level eq "slice"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set channel [open $sources_file]
  set text [read $channel]
  close $channel
}
foreach net {VDD VSS} {
  set top [[top_layer [$block findNet $net]] getName]
  set sources($net) {}
  if {$level eq "bank"} {
    set shapes 0
    foreach term [[$block findNet $net] getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $top} {
            incr shapes
          }
        }
      }
    }
    if {!$shapes} {
      error "$net has no port shapes on $top"
    }
    puts "$net: fed over its $shapes port shapes on $top"
    continue
  }
  set lines [split $text \n]
  set start [lsearch -exact $lines "sources.$net = \["]
  set end [lsearch -exact -start [expr {$start + 1}] $lines "\]"]
  if {$start < 0 || $end < 0} {
    error "no list sources.$net in $sources_file"
  }
  set list [join [lrange $lines $start+1 $end-1] \n]
  if {[regsub -all {\[[^][]*\]|[,\s]} $list ""] ne ""} {
    error "unparsed text in sources.$net of $sources_file"
  }
  set file $folder/sources_$net.csv
  set channel [open $file w]
  foreach item [regexp -all -inline {\[[^][]*\]} $list] {
    if {![regexp {^\["([A-Za-z0-9]+)", *([0-9.]+), *([0-9.]+)\]$} $item -> layer x y]} {
      close $channel
      error "unparsed source in $sources_file: $item"
    }
    if {$layer ne $top} {
      close $channel
      error "source of $net on $layer, but the rail's top layer is $top"
    }
    puts $channel "$x,$y,1.6,[expr {$net eq "VDD" ? 0.63 : 0.0}]"
    incr points($net)
  }
  close $channel
  if {![info exists points($net)]} {
    error "no sources of $net in $sources_file"
  }
  set sources($net) [list -vsrc $file]
  puts "$net: fed at $points($net) points on $top"
}

# drop on each rail
# The rails are at the slow corner's supply, as the cells' power is. On the 1.0 layouts this reads
# within 0.02% of the typical corner at 0.7 V.
set faults 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}]
  with_output_to_variable report {
    analyze_power_grid -net $net {*}$sources($net)
  }
  puts $report
  if {![regexp {Percentage drop *: *([0-9.]+) *%} $report -> drop]} {
    error "no drop in the report of $net"
  }
  puts [format "%s: %.2f%% drop, at most %.1f%%" $net $drop $limit]
  if {$drop > $limit} {
    incr faults
  }
}

# The slice's run takes the bank's whole power, with the macros' figures, from here.
if {$level eq "bank"} {
  if {![regexp {Total power *: *([0-9.e+-]+) *W} $report -> total]} {
    error "no total power in the report"
  }
  set channel [open $bank_power_file w]
  puts $channel $total
  close $channel
}

if {$faults} {
  error "static drop over $limit% on $faults rails"
}
