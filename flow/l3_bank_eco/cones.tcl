# Cone matching between the signed-off database and the patched netlist. The two are built
# differently (synthesis restructures the whole replacement update for a one-line change, and
# layout repair restructures the database), so nets are matched by function. Every net gets a
# structural signature, a simulated value over random vectors and, where those agree, a proof by
# the solver. Leaves are register and macro outputs by instance and pin name, ports by name, and
# tie cells as constants.

proc plain_name {name} {
  string map {\\ {}} $name
}

proc is_state {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Liberty functions
# The kit writes them with !, * and + and parentheses. They are parsed into trees of
# {not X}, {and X Y}, {or X Y}, {xor X Y} and {pin NAME}.
proc parse_function {text} {
  global function_tokens function_position
  set function_tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^&|()]} $text]
  set function_position 0
  set tree [parse_or]
  if {$function_position != [llength $function_tokens]} {
    error "cannot read the function $text"
  }
  return $tree
}

proc next_token {} {
  global function_tokens function_position
  lindex $function_tokens $function_position
}

proc parse_or {} {
  global function_position
  set tree [parse_and]
  while {[next_token] in {+ |}} {
    incr function_position
    set tree [list or $tree [parse_and]]
  }
  return $tree
}

proc parse_and {} {
  global function_position
  set tree [parse_not]
  while {[next_token] in {* & ^}} {
    set operator [expr {[next_token] eq "^" ? "xor" : "and"}]
    incr function_position
    set tree [list $operator $tree [parse_not]]
  }
  return $tree
}

proc parse_not {} {
  global function_position
  set token [next_token]
  incr function_position
  switch -- $token {
    ! {
      return [list not [parse_not]]
    }
    ( {
      set tree [parse_or]
      if {[next_token] ne ")"} {
        error "unbalanced function"
      }
      incr function_position
      return $tree
    }
    default {
      return [list pin $token]
    }
  }
}

# A tree as a Tcl expression over the array value, bitwise, for simulation
proc render_bitwise {tree} {
  lassign $tree operator first second
  switch $operator {
    pin { return "\$value($first)" }
    not { return "(~[render_bitwise $first])" }
    and { return "([render_bitwise $first] & [render_bitwise $second])" }
    or { return "([render_bitwise $first] | [render_bitwise $second])" }
    xor { return "([render_bitwise $first] ^ [render_bitwise $second])" }
  }
}

# A tree as a solver term, with each pin replaced by its net's symbol
proc render_term {tree symbols} {
  lassign $tree operator first second
  switch $operator {
    pin { return [dict get $symbols $first] }
    not { return "(not [render_term $first $symbols])" }
    xor { return "(xor [render_term $first $symbols] [render_term $second $symbols])" }
    default { return "($operator [render_term $first $symbols] [render_term $second $symbols])" }
  }
}

# Row r of a table sets input k to bit order(k) of r.
proc truth_table {expression inputs order} {
  set table ""
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    foreach input $inputs position $order {
      set value($input) [expr {($row >> $position) & 1}]
    }
    append table [expr "($expression) & 1"]
  }
  return $table
}

# function of one output: its tree, its truth table with the inputs in the table's order, and the
# classes of inputs that can be swapped
proc cell_function {master pin} {
  global cell_functions
  set key "[$master getName]/$pin"
  if {[info exists cell_functions($key)]} {
    return $cell_functions($key)
  }
  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/$pin] 0]
  if {$lib_pin eq ""} {
    error "no Liberty function for $key"
  }
  set tree [parse_function [get_property $lib_pin function]]
  set expression [render_bitwise $tree]
  set inputs [input_pins $master]
  set count [llength $inputs]
  set identity {}
  for {set i 0} {$i < $count} {incr i} {
    lappend identity $i
  }
  set table [truth_table $expression $inputs $identity]
  set classes {}
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    if {$i in $placed} continue
    set class [list $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set swapped [lreplace [lreplace $identity $i $i $j] $j $j $i]
      if {[truth_table $expression $inputs $swapped] eq $table} {
        lappend class $j
        lappend placed $j
      }
    }
    lappend classes $class
  }
  set kind gate
  if {$table eq "01"} {
    set kind buffer
  } elseif {$table eq "10"} {
    set kind inverter
  }
  set cell_functions($key) [list kind $kind name "$table:[join $inputs ,]" inputs $inputs \
    classes $classes tree $tree expression $expression]
  return $cell_functions($key)
}

# graphs
# A graph is a set of arrays: GRAPH_driver(net) is {instance pin} or {port name},
# GRAPH_master(inst) the master, GRAPH_input(inst,pin) the net on an input and GRAPH_name(inst)
# the instance's plain name.
proc read_database_graph {} {
  global database_driver database_master database_input database_name
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set database_driver($net) [list [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set database_driver($net) [list port [$bterm getName]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set database_master($inst) [$inst getMaster]
    set database_name($inst) [plain_name [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        set database_input($inst,[[$iterm getMTerm] getName]) $net
      }
    }
  }
}

# A flat netlist as synthesis writes it: one instance a statement, pins by name, and the buses
# of macros as concatenations with the highest bit first.
proc read_netlist_graph {graph path} {
  upvar #0 ${graph}_driver driver ${graph}_master master_of ${graph}_input input_of \
    ${graph}_name name_of ${graph}_ports ports
  set db [ord::get_db]
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction - high low port]} {
      set bits [list $port]
      if {$high ne ""} {
        set bits {}
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend bits "$port\[$bit\]"
        }
      }
      foreach bit $bits {
        dict set ports $bit $direction
        if {$direction eq "input"} {
          set driver($bit) [list port $bit]
        }
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master_name inst body]} continue
    if {$master_name in {module wire}} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "the netlist names an unknown cell $master_name"
    }
    set inst [plain_name $inst]
    set master_of($inst) $master
    set name_of($inst) $inst
    foreach {- pin value} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      if {[regexp {^\{(.*)\}$} $value -> list]} {
        set nets [lreverse [lmap item [split $list ,] {plain_name [string trim $item]}]]
        set pins {}
        for {set bit 0} {$bit < [llength $nets]} {incr bit} {
          lappend pins "$pin\[$bit\]"
        }
      } else {
        set nets [list [plain_name $value]]
        set pins [list $pin]
      }
      foreach pin_name $pins net $nets {
        set mterm [$master findMTerm $pin_name]
        if {$mterm eq "NULL"} {
          error "$master_name has no pin $pin_name"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          set driver($net) [list $inst $pin_name]
        } else {
          set input_of($inst,$pin_name) $net
        }
      }
    }
  }
}

# what drives a net, as a leaf name, a constant, or a cell output with its input nets
proc net_source {graph net} {
  upvar #0 ${graph}_driver driver ${graph}_master master_of ${graph}_input input_of \
    ${graph}_name name_of
  if {![info exists driver($net)]} {
    return [list leaf "open:$graph:$net"]
  }
  lassign $driver($net) inst pin
  if {$inst eq "port"} {
    return [list leaf "port:$pin"]
  }
  set master $master_of($inst)
  if {[is_state $master]} {
    return [list leaf "state:$name_of($inst)/$pin"]
  }
  if {[string match TIELO* [$master getName]]} {
    return [list constant 0]
  }
  if {[string match TIEHI* [$master getName]]} {
    return [list constant 1]
  }
  set function [cell_function $master $pin]
  set nets {}
  foreach input [dict get $function inputs] {
    lappend nets $input_of($inst,$input)
  }
  return [list cell $function $nets]
}

# structural signature
# Buffers pass their input's signature on, an inverter on an inverter gives back the inner one,
# and inputs that the function treats alike are sorted, so sizing, buffering, inverter pairs and
# pin swaps keep a signature. Gate signatures are interned as short names.
proc intern {form arguments} {
  global forms form_of
  set text "${form}([join $arguments ,])"
  if {![info exists forms($text)]} {
    set forms($text) "g[array size forms]"
    set form_of($forms($text)) [list $form $arguments]
  }
  return $forms($text)
}

proc signature {graph net} {
  upvar #0 ${graph}_signature memo
  global form_of
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  lassign [net_source $graph $net] kind function nets
  switch $kind {
    leaf - constant {
      set result $function
    }
    default {
      set arguments [lmap input $nets {signature $graph $input}]
      switch [dict get $function kind] {
        buffer {
          set result [lindex $arguments 0]
        }
        inverter {
          set inner [lindex $arguments 0]
          if {[info exists form_of($inner)] && [lindex $form_of($inner) 0] eq "inverter"} {
            set result [lindex $form_of($inner) 1 0]
          } else {
            set result [intern inverter $arguments]
          }
        }
        default {
          set ordered {}
          foreach class [dict get $function classes] {
            lappend ordered {*}[lsort [lmap position $class {lindex $arguments $position}]]
          }
          set result [intern [dict get $function name] $ordered]
        }
      }
    }
  }
  set memo($net) $result
  return $result
}

# simulation
# Every leaf takes the same random word in both graphs. Equal functions give equal words, so a
# word is a key under which to look for a match, and unequal words prove a difference.
set simulation_width 1024
set simulation_mask [expr {(1 << $simulation_width) - 1}]
expr {srand(7)}

proc leaf_value {leaf} {
  global leaf_values simulation_width
  if {![info exists leaf_values($leaf)]} {
    set word 0
    for {set bits 0} {$bits < $simulation_width} {incr bits 30} {
      set word [expr {($word << 30) | int(rand() * (1 << 30))}]
    }
    set leaf_values($leaf) [expr {$word & ((1 << $simulation_width) - 1)}]
  }
  return $leaf_values($leaf)
}

proc simulate {graph net} {
  upvar #0 ${graph}_value memo
  global simulation_mask
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  lassign [net_source $graph $net] kind function nets
  switch $kind {
    leaf {
      set result [leaf_value $function]
    }
    constant {
      set result [expr {$function ? $simulation_mask : 0}]
    }
    default {
      foreach input [dict get $function inputs] net_in $nets {
        set value($input) [simulate $graph $net_in]
      }
      set result [expr "([dict get $function expression]) & $simulation_mask"]
    }
  }
  set memo($net) $result
  return $result
}

# proofs
# Each pair is a net of the first graph, one of the second and a polarity (1 for the complement).
# The cones of all pairs are written once as definitions, and each pair is one query that asks
# for an input on which they differ. The answer is a list with 1 for each pair that is proved.
# A net of the first graph that is already matched stands for its match, so that a query only
# spans the logic between matched nets and the solver need not untangle two whole cones.
proc define_cone {graph net channel} {
  upvar #0 ${graph}_defined defined ${graph}_matched matched
  global declared_leaves
  if {[info exists matched($net)]} {
    lassign $matched($net) other polarity
    set symbol [define_cone database $other $channel]
    return [expr {$polarity ? "(not $symbol)" : $symbol}]
  }
  set symbol "|$graph:$net|"
  if {[info exists defined($net)]} {
    return $symbol
  }
  lassign [net_source $graph $net] kind function nets
  switch $kind {
    leaf {
      set leaf "|$function|"
      if {![info exists declared_leaves($leaf)]} {
        puts $channel "(declare-const $leaf Bool)"
        set declared_leaves($leaf) 1
      }
      set term $leaf
    }
    constant {
      set term [expr {$function ? "true" : "false"}]
    }
    default {
      set symbols {}
      foreach input [dict get $function inputs] net_in $nets {
        dict set symbols $input [define_cone $graph $net_in $channel]
      }
      set term [render_term [dict get $function tree] $symbols]
    }
  }
  puts $channel "(define-fun $symbol () Bool $term)"
  set defined($net) 1
  return $symbol
}

proc prove_equal {first second pairs work} {
  set results {}
  for {set start 0} {$start < [llength $pairs]} {incr start 40} {
    lappend results {*}[prove_batch $first $second [lrange $pairs $start [expr {$start + 39}]] $work]
  }
  return $results
}

# The solver slows down as definitions and queries pile up in one session, so pairs go to it in
# small batches, each with its own cones.
proc prove_batch {first second pairs work} {
  global declared_leaves
  array unset declared_leaves
  upvar #0 ${first}_defined first_defined ${second}_defined second_defined
  array unset first_defined
  array unset second_defined
  set path $work/proof.smt2
  set channel [open $path w]
  set queries {}
  foreach pair $pairs {
    lassign $pair a b polarity
    lappend queries [list [define_cone $first $a $channel] [define_cone $second $b $channel] $polarity]
  }
  foreach query $queries {
    lassign $query a b polarity
    set relation [expr {$polarity ? "=" : "distinct"}]
    puts $channel "(push)\n(assert ($relation $a $b))\n(check-sat)\n(pop)"
  }
  close $channel
  set answers [exec z3 -smt2 $path]
  set results {}
  foreach answer $answers {
    if {$answer ni {sat unsat}} {
      error "the solver answered $answer"
    }
    lappend results [expr {$answer eq "unsat"}]
  }
  if {[llength $results] != [llength $pairs]} {
    error "the solver answered [llength $results] of [llength $pairs] queries"
  }
  return $results
}

# endpoints: the data and enable inputs of registers, clock gates and macros, and output ports
proc endpoints {graph} {
  upvar #0 ${graph}_master master_of ${graph}_input input_of ${graph}_name name_of
  set found {}
  foreach key [array names input_of] {
    lassign [split $key ,] inst pin
    set master $master_of($inst)
    if {![is_state $master] || $pin in {CLK clk SI SE}} continue
    dict set found "$name_of($inst)/$pin" $input_of($key)
  }
  return $found
}

# leaves that a net's cone reaches, as a sorted list
proc support {graph net} {
  upvar #0 ${graph}_support memo
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  lassign [net_source $graph $net] kind function nets
  switch $kind {
    leaf { set result [list $function] }
    constant { set result {} }
    default {
      set result {}
      foreach input $nets {
        lappend result {*}[support $graph $input]
      }
      set result [lsort -unique $result]
    }
  }
  set memo($net) $result
  return $result
}

# database nets by simulated word, one for each signature: the one nearest the logic that
# drives it, ahead of any buffer
proc index_database {} {
  global database_driver database_by_value database_by_signature
  foreach net [array names database_driver] {
    set sig [signature database $net]
    lassign [net_source database $net] kind function
    set buffered [expr {$kind eq "cell" && [dict get $function kind] eq "buffer"}]
    if {[info exists database_by_signature($sig)] && $buffered} continue
    set database_by_signature($sig) $net
  }
  foreach {sig net} [array get database_by_signature] {
    lappend database_by_value([simulate database $net]) $net
  }
}

# Candidates for a patched net: the database net of the same signature, or else those of the same
# word and the same leaves, each with its polarity (1 for the complement).
proc candidates {net} {
  global database_by_signature database_by_value simulation_mask
  set sig [signature patched $net]
  if {[info exists database_by_signature($sig)]} {
    return [list [list $database_by_signature($sig) 0 proved]]
  }
  set found {}
  set value [simulate patched $net]
  set leaves [support patched $net]
  foreach polarity {0 1} word [list $value [expr {~$value & $simulation_mask}]] {
    if {![info exists database_by_value($word)]} continue
    foreach candidate $database_by_value($word) {
      if {[support database $candidate] eq $leaves} {
        lappend found [list $candidate $polarity open]
      }
      if {[llength $found] >= 6} break
    }
  }
  return $found
}

# logic depth from the leaves
proc depth {graph net} {
  upvar #0 ${graph}_depth memo
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  lassign [net_source $graph $net] kind function nets
  set result 0
  if {$kind eq "cell"} {
    foreach input $nets {
      set result [expr {max($result, [depth $graph $input] + 1)}]
    }
  }
  set memo($net) $result
  return $result
}

proc cone_nets {graph net} {
  upvar #0 ${graph}_in_cone seen
  if {[info exists seen($net)]} return
  set seen($net) 1
  lassign [net_source $graph $net] kind function nets
  foreach input $nets {
    cone_nets $graph $input
  }
}

# Matching of the patched nets under the given ones, from the leaves up, one depth at a time, so
# that each proof can lean on the matches below it. The result is in patched_matched: a database
# net and a polarity for each net with a match.
proc match_cones {nets work} {
  global patched_matched patched_in_cone
  array unset patched_in_cone
  foreach net $nets {
    cone_nets patched $net
  }
  set by_depth {}
  foreach net [array names patched_in_cone] {
    dict lappend by_depth [depth patched $net] $net
  }
  foreach level [lsort -integer [dict keys $by_depth]] {
    set pairs {}
    foreach net [dict get $by_depth $level] {
      foreach candidate [candidates $net] {
        lassign $candidate database_net polarity state
        if {$state eq "proved"} {
          set patched_matched($net) [list $database_net $polarity]
          break
        }
        lappend pairs [list $net $database_net $polarity]
      }
    }
    set pairs [lmap pair $pairs {
      if {[info exists patched_matched([lindex $pair 0])]} continue
      set pair
    }]
    foreach pair $pairs proved [prove_equal patched database $pairs $work] {
      lassign $pair net database_net polarity
      if {$proved && ![info exists patched_matched($net)]} {
        set patched_matched($net) [list $database_net $polarity]
      }
    }
  }
}
