# laypnr runs each layout stage through this hook under --no-guess, which stops at a constraint
# that matches nothing and at any other dropped or guessed setting. check_run picks the checks
# that end the stage; setup, hold and limits wait for the clock tree, and the scan inputs of the
# flops stay open from the flop swap until the chains are stitched after global placement.
set script $::env(LAYOUT_SCRIPT)
source [file join [file dirname [info script]] router.tcl]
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
  detailed_route - eco {
    # As below, and the same for the 800 MHz part's ECO stages. The technology LEF also gives M5
    # and Pad density limits, which no step of the router keeps (DRT-9890); the bank gets no
    # metal fill. The routed repair's antenna check finds no antenna rule in the kit's LEF
    # (ANT-9700); sign-off checks antennas itself.
    check_run -allow {STA-1122 STA-1556 GRT-0041 DRT-9890 ANT-9700} {placement power_grid clocked timed}
  }
  clock_tree - global_route - final {
    # These stages load the slow and the fast corner. The kit's fast RVT XOR and XNOR cells have
    # non-unate arcs that the slow ones lack, and the timer passes them by (STA-1122); the unate
    # arcs of both corners remain. The checks at the end name no corner and take the first, the
    # slow one (STA-1556); the stages report both corners themselves. The grid's M5 straps end
    # 23 nm past the north and south edges, where they enclose the vias of the edge rails, and the
    # global router names each of them (GRT-0041).
    check_run -allow {STA-1122 STA-1556 GRT-0041} {placement power_grid clocked timed}
  }
  default {
    check_run {clocked timed}
  }
}
source $script
