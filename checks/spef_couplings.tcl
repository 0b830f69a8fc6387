proc fail {message} {
  puts stderr "spef_couplings: $message"
  exit 1
}

proc number {text where} {
  if {![string is double -strict $text]} {
    fail "$where: $text is no number"
  }
  return $text
}

# options
# Nets of the clock nets file take the clock factor and all others the data factor. A line
# "VICTIM AGGRESSOR FACTOR" of the pairs file sets the victim's side of its couplings to that
# aggressor apart. The listing gets a line "NET NEIGHBOUR FF" for each pair of coupled nets.
set options [dict create -input {} -output {} -data 1 -clock 1 -clock_nets {} -pairs {} -listing {}]
if {[llength $argv] % 2} {
  fail "options come in pairs: $argv"
}
foreach {option value} $argv {
  if {![dict exists $options $option]} {
    fail "unknown option $option"
  }
  dict set options $option $value
}
set input [dict get $options -input]
set output [dict get $options -output]
set listing_file [dict get $options -listing]
set data_factor [number [dict get $options -data] "data factor"]
set clock_factor [number [dict get $options -clock] "clock factor"]
if {$input eq "" || $output eq ""} {
  fail "-input and -output are needed"
}
foreach file [list $input [dict get $options -clock_nets] [dict get $options -pairs]] {
  if {$file ne "" && ![file readable $file]} {
    fail "no file $file"
  }
}

# Lines split at single spaces, as the extractor writes them, or else at any run of white space.
proc words {line} {
  set words [split [string trim $line]]
  if {"" in $words && [string trim $line] ne ""} {
    set words [regexp -all -inline {\S+} $line]
  }
  return $words
}

proc plain_name {name} {
  regsub -all {\\(.)} $name {\1}
}

proc read_words {file count} {
  set lines {}
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    set words [words $line]
    if {[llength $words] != $count} {
      fail "$file:$number: $count words expected: $line"
    }
    lappend lines $words
  }
  close $handle
  return $lines
}

set clock_nets {}
if {[dict get $options -clock_nets] ne ""} {
  foreach words [read_words [dict get $options -clock_nets] 1] {
    dict set clock_nets [lindex $words 0] 0
  }
}
set pair_factors {}
set pair_used {}
if {[dict get $options -pairs] ne ""} {
  foreach words [read_words [dict get $options -pairs] 3] {
    lassign $words victim aggressor factor
    dict set pair_factors $victim $aggressor [number $factor "factor of $victim to $aggressor"]
    dict set pair_used [list $victim $aggressor] 0
  }
}

# first pass, owners of nodes
# A node is a pin or port of a net's connections, or an inner node NET:INDEX of the net.
set names {}
set pin_owner {}
set handle [open $input]
set section header
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[string is digit [string index $line 0]] && $line ne ""} continue
  set words [words $line]
  switch -- [lindex $words 0] {
    *NAME_MAP { set section map; continue }
    *PORTS { set section ports; continue }
    *D_NET { set section net; set net [lindex $words 1]; continue }
    *CONN { set section conn; continue }
    *CAP - *RES { set section values; continue }
    *END { set section between; continue }
  }
  if {$section eq "map" && [llength $words] == 2} {
    dict set names [lindex $words 0] [lindex $words 1]
  } elseif {$section eq "conn" && [lindex $words 0] in {*P *I}} {
    dict set pin_owner [lindex $words 1] $net
  }
}
close $handle

proc net_name {key} {
  if {[string index $key 0] eq "*"} {
    if {![dict exists $::names $key]} {
      fail "line $::number: $key is not in the name map"
    }
    set key [dict get $::names $key]
  }
  plain_name $key
}

proc owner {node} {
  if {[dict exists $::pin_owner $node]} {
    return [dict get $::pin_owner $node]
  }
  if {[regexp {^(.+):[0-9]+$} $node -> net]} {
    return $net
  }
  return {}
}

# second pass, the rewrite
# Each coupling stands in the sections of both its nets, so each net's copy is grounded on that
# net's node with that net's factor, as the timer grounds it at a factor of 1. The total
# capacitance of each net moves by what its couplings gain or lose.
set handle [open $input]
set out [open $output w]
fconfigure $out -buffering full -buffersize 1048576
set listing {}
set section header
set units 0
set number 0
set rewritten 0
set nets 0
set net_lines {}
while {[gets $handle line] >= 0} {
  incr number
  set words [words $line]
  set first [lindex $words 0]
  if {$first eq ""} {
    if {$section eq "net"} {
      lappend net_lines $line
    } else {
      puts $out $line
    }
    continue
  }
  switch -- $first {
    *NAME_MAP - *PORTS {
      set section [dict get {*NAME_MAP map *PORTS ports} $first]
      puts $out $line
      continue
    }
    *D_NET {
      if {$section eq "net"} {
        fail "line $number: *D_NET inside the net $key"
      }
      if {[llength $words] != 3} {
        fail "line $number: unread net header: $line"
      }
      set section net
      set part head
      lassign $words - key total
      number $total "line $number"
      set net [net_name $key]
      set factor [expr {[dict exists $clock_nets $net] ? $clock_factor : $data_factor}]
      if {[dict exists $clock_nets $net]} {
        dict set clock_nets $net 1
      }
      set added 0.0
      set net_lines {}
      incr nets
      continue
    }
    *END {
      if {$section ne "net"} {
        fail "line $number: *END outside a net"
      }
      set head "*D_NET $key [expr {$added == 0.0 ? $total : [format %.9g [expr {$total + $added}]]}]"
      puts $out $head
      puts $out [join $net_lines \n]
      puts $out $line
      set section between
      continue
    }
  }
  switch -- $section {
    header {
      if {![string match {\**} $first]} {
        fail "line $number: unread header line: $line"
      }
      if {$first eq "*C_UNIT"} {
        lassign $words - scale unit
        if {[string toupper $unit] ni {PF FF}} {
          fail "line $number: unread capacitance unit: $line"
        }
        set units [expr {[number $scale "line $number"] * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
      }
      puts $out $line
    }
    map {
      if {[llength $words] != 2 || [string index $first 0] ne "*"} {
        fail "line $number: unread name map line: $line"
      }
      puts $out $line
    }
    ports {
      if {[llength $words] < 2 || [lindex $words 1] ni {I O B}} {
        fail "line $number: unread port line: $line"
      }
      puts $out $line
    }
    net {
      switch -- $first {
        *CONN - *CAP - *RES {
          set part $first
          lappend net_lines $line
          continue
        }
      }
      switch -- $part {
        *CONN {
          if {$first ni {*P *I} || [llength $words] < 3} {
            fail "line $number: unread connection: $line"
          }
          lappend net_lines $line
        }
        *CAP {
          if {[llength $words] == 3} {
            number [lindex $words 2] "line $number"
            lappend net_lines $line
          } elseif {[llength $words] == 4} {
            lassign $words index one two value
            number $value "line $number"
            set owner_one [owner $one]
            set owner_two [owner $two]
            if {$owner_one eq $key && $owner_two ne $key && $owner_two ne ""} {
              set node $one
              set other $owner_two
            } elseif {$owner_two eq $key && $owner_one ne $key && $owner_one ne ""} {
              set node $two
              set other $owner_one
            } else {
              fail "line $number: coupling of $net between nodes of [expr {$owner_one eq "" ? "no net" : $owner_one}] and [expr {$owner_two eq "" ? "no net" : $owner_two}]: $line"
            }
            set aggressor [net_name $other]
            set side $factor
            if {[dict exists $pair_factors $net $aggressor]} {
              set side [dict get $pair_factors $net $aggressor]
              dict set pair_used [list $net $aggressor] 1
            }
            if {$side == 1} {
              lappend net_lines "$index $node $value"
            } else {
              lappend net_lines "$index $node [format %.9g [expr {$value * $side}]]"
              set added [expr {$added + $value * ($side - 1)}]
            }
            if {$listing_file ne "" && $value > 0} {
              dict set listing $net $aggressor [expr {[dict exists $listing $net $aggressor] ?
                [dict get $listing $net $aggressor] + $value : $value}]
            }
            incr rewritten
          } else {
            fail "line $number: unread capacitance: $line"
          }
        }
        *RES {
          if {[llength $words] != 4} {
            fail "line $number: unread resistance: $line"
          }
          number [lindex $words 3] "line $number"
          lappend net_lines $line
        }
        default {
          fail "line $number: unread line in net $net: $line"
        }
      }
    }
    default {
      fail "line $number: unread line between nets: $line"
    }
  }
}
close $handle
close $out

# checks on the whole
if {$section eq "net"} {
  fail "the file ends inside the net $net"
}
if {!$nets || !$units} {
  fail "$input has [expr {$units ? "" : "no capacitance unit and "}]$nets nets"
}
foreach {net seen} $clock_nets {
  if {!$seen} {
    fail "clock net $net is not in $input"
  }
}
dict for {pair used} $pair_used {
  if {!$used} {
    fail "no coupling between the pair $pair in $input"
  }
}
if {$listing_file ne ""} {
  set handle [open $listing_file w]
  dict for {net neighbours} $listing {
    dict for {neighbour value} $neighbours {
      puts $handle [format "%s %s %.4f" $net $neighbour [expr {$value * $units}]]
    }
  }
  close $handle
}
puts [format "spef_couplings: %d couplings on %d nets of %s, data side times %s, clock side times %s, %d clock nets, %d pairs set apart" \
  $rewritten $nets [file tail $input] $data_factor $clock_factor [dict size $clock_nets] [dict size $pair_used]]
