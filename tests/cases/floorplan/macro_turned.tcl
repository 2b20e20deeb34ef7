# ============================================================================
# macro_turned.tcl : bad input, a descriptor macro turned R90
# ============================================================================
# expects: macros
set inst [[ord::get_db_block] findInst u_desc0/u_mem]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
