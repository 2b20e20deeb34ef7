# ============================================================================
# pin_wrong_edge.tcl : bad input, a partition pin moved to the north edge
# ============================================================================
# expects: pins
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm pop_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [expr {[$die xMin] + 10000}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
