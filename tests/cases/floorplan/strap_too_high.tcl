# ============================================================================
# strap_too_high.tcl : bad input, a supply strap on M7 in a partition
# ============================================================================
# expects: routing_layers
set block [ord::get_db_block]
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
set layer [[[ord::get_db] getTech] findLayer M7]
odb::dbSBox_create $swire $layer 0 10000 20000 10800 STRIPE
