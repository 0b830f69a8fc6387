proc extract_for_timing {rules args} {
  extract_parasitics -ext_model_file $rules -for_timing {*}$args
}

# The tree builder's own bounds on slew and skew, in ps, and no copies of the clock gates.
proc build_clock_tree {max_slew max_skew args} {
  clock_tree_synthesis {*}$args -max_slew $max_slew -max_skew $max_skew -no_gate_clones
}

proc even_clock_tree {max_skew rounds} {
  repair_clock_tree -max_skew $max_skew -rounds $rounds
}

proc check_routed_wiring {} {
  check_wiring
}

# coupling-aware timing
# The router's coupling-aware delays at a factor of 1 (none) or 2. A late edge is put off by the
# share of its net's wire capacitance that couples to other nets, weighed by the neighbours whose
# timing windows meet it, and an early edge comes sooner by that share, the input's slew and the
# driving gate. Slews and limits stay as extracted. The fitted terms, which have no basis in the
# wires, and the layout parts, such as a virtual clock that follows the tree, are left out, and
# so are the router's noise cures. The setting is kept in the database until plain_timing.
proc coupling_timing {factor} {
  set_signoff_parts -layout 0 -fitted_terms 0 -crosstalk_terms 1 -noise_cures 0
  set_signoff_aim -coupling $factor -share 1 -early 1 -stacks 0 -ports 0 -pins 0
}

proc plain_timing {} {
  set_signoff_aim -off
  set_signoff_parts -reset
}

# Repair on extracted wires under the timing in force, routing each round incrementally. The
# antenna check is skipped, since the kit's LEF has no antenna rules. Further words go to the
# detailed router.
proc routed_repair {rules setup_margin hold_margin args} {
  set route [expr {[llength $args] ? [list -route_args $args] : {}}]
  repair_routed_timing -skip_antennas -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $rules -exact" {*}$route
}

# couplings by pairs of nets
# Extraction with -pairs keeps each coupling by its pair of nets. These read the router's
# listing of them: over the design, a dict of nets, listed nets, pairs, wire and coupled fF;
# for one net, a dict of wire and coupled fF and its neighbours as pairs of name and fF.
proc coupling_sums {} {
  with_output_to_variable sums {report_net_couplings -digits 1}
  if {![regexp {(\d+) of (\d+) nets have their couplings listed, (\d+) in all} $sums -> listed nets pairs] ||
      ![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $sums -> wire coupled]} {
    error "unread coupling sums: [string trim $sums]"
  }
  dict create nets $nets listed $listed pairs $pairs wire $wire coupled $coupled
}

proc net_couplings {net} {
  with_output_to_variable listing {report_net_couplings -digits 3 $net}
  if {![regexp {: ([0-9.]+) fF, coupled ([0-9.]+)} $listing -> wire coupled]} {
    error "unread couplings of $net"
  }
  set neighbours {}
  foreach line [lrange [split [string trim $listing] \n] 1 end] {
    if {![regexp {^\s+(\S+) ([0-9.]+)$} $line -> other value]} {
      error "unread coupling line of $net: $line"
    }
    lappend neighbours [list $other $value]
  }
  dict create wire $wire coupled $coupled neighbours $neighbours
}

# trials
# A trial that is taken back restores the design, its wiring, parasitics and constraints.
proc start_trial {} {
  begin_trial
}

proc close_trial {keep} {
  end_trial [expr {$keep ? "-keep" : "-undo"}]
}

# in-place resizing
# Setup repair on the failing paths by sizes and threshold voltages of the same footprint only,
# so that no cell needs to move and no wire to change. The price of area against period is
# raised from the default, and a second call goes on from where the first stopped, which the
# sizer does not do by itself.
proc resize_in_place {margin rounds} {
  set_opt_config -area_per_period 20
  for {set round 0} {$round < $rounds} {incr round} {
    repair_timing -setup -setup_margin $margin -sequence size,vt_swap -match_cell_footprint \
      -skip_pin_swap -skip_remap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
  }
}
