set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BANK_BUILD)
set stage $::env(BANK_PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $build/$stage.def

# cells, macros, the region and the M6 straps
# The image is saved once the viewer runs, since save_image fails before its window exists.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 500 \
  [file normalize $build/$stage.png]
exit
