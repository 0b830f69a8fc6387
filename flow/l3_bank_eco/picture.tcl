set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BANK_ECO_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $build/6_final.def

# cells and macros, with the changed cells highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
select -type Inst -name "*eco_cell_*" -highlight 0
select -type Inst -name "spare_nand2x1_0" -highlight 1
select -type Inst -name "spare_invx1_0" -highlight 1
select -type Inst -name "spare_ao21x1_0" -highlight 1
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 500 \
  [file normalize $build/6_final.png]
exit
