set top $::env(SCAN_TOP)
set chains $::env(SCAN_CHAINS)
set output $::env(SCAN_ORDER)
set library $::env(PLATFORM_DIR)/lib/NLDM

# netlists and cells
# The macros' Liberty views make them leaf cells, so no trace enters them.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $library/$macro.lib
}
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file exists $netlist]} {
    error "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design $top

# The stages behind a net, through buffers and inverters: flops whose SI it drives, and scan
# outputs, each with the inverters on the way.
proc next_stages {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach port [get_ports -quiet -of_objects $net] {
      if {[string match scan_out* [get_full_name $port]]} {
        lappend found [list port [get_full_name $port] $inversions]
      }
    }
    # At the slice a chain enters a bank by an input pin of the bank's instance, and leaves
    # where a net inside the bank is named after one of its output pins.
    set boundary [get_pins -quiet [get_full_name $net]]
    if {[llength $boundary] == 1 && [get_property $boundary direction] eq "output"} {
      set outer [get_nets -quiet -of_objects $boundary]
      if {$outer ne "NULL" && [llength $outer]} {
        lappend queue [list $outer $inversions]
      }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical]} {
        lappend queue [list [get_nets [get_full_name $pin]] $inversions]
        continue
      }
      set master [get_lib_cells -of_objects $cell]
      if {[string match SDFH* [get_name $master]] && [get_property $pin lib_pin_name] eq "SI"} {
        lappend found [list flop $cell $inversions]
      } elseif {[get_property $master is_inverter] || [get_property $master is_buffer]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend queue [list [get_nets -of_objects $output] [expr {$inversions + [get_property $master is_inverter]}]]
      }
    }
  }
  return $found
}

# Follows a chain from its scan_in port to its scan_out port. A scan flop inverts, since the
# chain leaves it at QN.
proc trace {chain} {
  set net [get_nets "scan_in\[$chain\]"]
  set flops 0
  set inversions 0
  while 1 {
    set stages [next_stages $net]
    if {[llength $stages] != 1} {
      error "chain $chain: [llength $stages] stages follow net [get_full_name $net] after $flops flops"
    }
    lassign [lindex $stages 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $object"
      }
      return [list $flops $inversions]
    }
    incr flops
    incr inversions
    set net [get_nets -of_objects [get_pins "[get_full_name $object]/QN"]]
  }
}

# chain order
# The testbench reads each chain's length and whether its output comes back inverted.
set lengths {}
set inverted {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace $chain] flops inversions
  puts "scan chain $chain: $flops flops, $inversions inversions"
  if {$flops == 0} {
    error "chain $chain holds no flop"
  }
  lappend lengths $flops
  lappend inverted [expr {$inversions % 2}]
}
set channel [open $output w]
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
close $channel
