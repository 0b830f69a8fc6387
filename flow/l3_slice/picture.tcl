set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
set stage $::env(SLICE_PICTURE_STAGE)
read_def $::env(SLICE_RESULTS)/$stage.def

# cells, banks, bands and pins without the supply grid
# The image is saved once the viewer runs, since save_image fails before its window exists.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1800 \
  [file normalize $::env(SLICE_RESULTS)/$stage.png]
exit
