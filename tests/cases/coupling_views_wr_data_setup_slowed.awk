# Every value of the setup checks of the wr_data pins grows by the amount, in ps.
BEGIN {
  amount = 200
}

function slowed(line,   out) {
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + amount)
    line = substr(line, RSTART + RLENGTH)
  }
  return out line
}

/^    pin\(/ {
  data = /pin\("wr_data\[/
}
/^        timing_type : / {
  setup = data && /setup_rising/
}
/^      }$/ {
  setup = 0
}
setup && /^ (values\(|")/ {
  $0 = slowed($0)
}
{
  print
}
