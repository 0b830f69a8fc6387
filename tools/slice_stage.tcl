# Beyond the limits of slew, capacitance, fanout and length, laypnr's repair_design sharpens
# the edges of every net into, over or between hardened blocks against crosstalk, which no
# limit of the slice and no check of sign-off asks for. At the slice that put about 12,300
# buffers on the spine's nets at global routing. set_signoff_parts keeps the setting in the
# database, so it is made as soon as a stage has its design.
proc keep_noise_cures_off {args} {
  set_signoff_parts -noise_cures 0
}
trace add execution link_design leave keep_noise_cures_off
trace add execution read_db leave keep_noise_cures_off

source [file join [file dirname [info script]] layout_stage.tcl]
