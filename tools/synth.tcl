lassign $argv top sdc netlist reports threads
set sources [lrange $argv 5 end]
set platform $env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
file mkdir $reports

set_thread_count $threads

# standard cells at the slow corner
# LVT comes first and gives every inferred flop. RVT and SLVT add combinational cells, which
# synthesis mixes by slack, and their sequential cells serve only where the RTL names one.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# macros last, since the first library sets the units
# A level above the bank names the bank's timing view in SYNTH_BLOCK_LIBERTY, and its instances
# become that cell.
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $library/$macro.lib
}
if {[info exists env(SYNTH_BLOCK_LIBERTY)]} {
  read_liberty $env(SYNTH_BLOCK_LIBERTY)
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
source $platform/setRC.tcl

# barred cells
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan. The fractional
# drives are barred as in the platform, to ease pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Registers keep their names and polarity, and constant or equal ones stay, so the lk_rsvd stages
# that feed nothing yet survive for the late change of the replacement rule.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
# l3_repl is built in place but keeps its border, so all its cells carry the u_repl path that the
# floorplan's region and the late change look for. The netlist is written flat with those paths.
set_keep_hierarchy -in_place {l3_repl*}

read_rtl -top $top $sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high

write_netlist -flat -paths $netlist
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_results > $reports/synth_results.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
