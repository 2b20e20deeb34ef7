# ============================================================================
# chain_broken.tcl : bad input, one scan input pin cut from its chain
# ============================================================================
# expects: scan_chains
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL" && ![string match scan_in* [[$si getNet] getName]]} {
      $si disconnect
      break
    }
  }
}
