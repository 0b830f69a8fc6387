set level $::env(IR_LEVEL)
set database $::env(IR_DATABASE)
set limit $::env(IR_LIMIT)
set bank_power_file $::env(IR_BANK_POWER)
foreach file [list $database] {
  if {![file exists $file]} {
    error "no file $file"
  }
}
if {$level eq "slice" && ![file exists $bank_power_file]} {
  error "no bank power in $bank_power_file: run the bank's check first"
}

source flow/l3_$level/libraries.tcl
read_db $database
read_sdc constraints/l3_$level.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# macro powers
# Every macro counts as accessed, at the specification's estimates. A bank instance at the
# slice draws what the bank's own check measured.
set powers {fakeram_256x128 0.005 fakeram_256x64 0.003 fakeram7_64x256 0.003}
if {$level eq "slice"} {
  set channel [open $bank_power_file]
  dict set powers l3_bank [string trim [read $channel]]
  close $channel
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $powers $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $master]
  }
}

# sources
# The bank is fed over its M6 straps, which are its supply pins. The slice is fed at bumps of
# 16 um on a 50 um pitch for each rail, and its M8 and M9 get the extraction rules' resistance,
# which the platform leaves out.
if {$level eq "bank"} {
  set source_type STRAPS
} else {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
  set source_type BUMPS
}

# drop on each rail
set faults 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}]
  with_output_to_variable report {
    analyze_power_grid -net $net -source_type $source_type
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

# The slice's run takes the bank's whole power, with the macros' estimates, from here.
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
