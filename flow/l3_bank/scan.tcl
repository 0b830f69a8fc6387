source [file join [file dirname [info script]] libraries.tcl]
read_db $build/2_1_floorplan.odb
read_sdc $constraints

# scan flop swap
# The kit's scan flop SDFH has only an inverted output, like the DFFHQN that synthesis maps to,
# so each flop keeps its function and the chains invert from stage to stage. The swap keeps the
# instance name, and its group for the replacement region.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(?:L|R|SL)$} [$master getName] -> drive]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan flops: $swapped swapped"

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*" *]]
if {$plain} {
  error "$plain flops have no scan twin"
}

save_stage 2_2_scan
