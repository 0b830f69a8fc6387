read_db $::env(CASE_INPUT)

# flip in place
set tag [[ord::get_db_block] findInst {u_tag.sram.macro}]
set box [$tag getBBox]
set left [$box xMin]
set bottom [$box yMin]
$tag setPlacementStatus PLACED
$tag setOrient MY
set box [$tag getBBox]
lassign [$tag getLocation] x y
$tag setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
write_db $::env(CASE_OUTPUT)
