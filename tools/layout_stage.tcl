# laypnr runs each layout stage through this hook under --no-guess, which stops at a constraint
# that matches nothing and at any other dropped or guessed setting. check_run picks the checks
# that end the stage; setup, hold and limits wait for the clock tree, and the scan inputs of the
# flops stay open from the flop swap until the chains are stitched after global placement.
set script $::env(LAYOUT_SCRIPT)
switch [file rootname [file tail $script]] {
  scan {
    check_run clocked
  }
  power {
    check_run {power_grid clocked}
  }
  place {
    check_run {placement power_grid clocked timed}
  }
  default {
    check_run {clocked timed}
  }
}
source $script
