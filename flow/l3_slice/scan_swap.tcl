# scan flop swap
# As in the bank, SDFH keeps the inverted output of the DFFHQN that synthesis maps to, so each
# flop keeps its function and the chains invert from stage to stage. The swap keeps the name.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(?:L|R|SL)$} [$master getName] -> drive]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name [$inst getName]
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
  incr swapped
}
puts "scan flops: $swapped swapped"

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*" *]]
if {$plain} {
  error "$plain flops have no scan twin"
}

# supplies of the new cells
global_connect
