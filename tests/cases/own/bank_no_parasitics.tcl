# ============================================================================
# bank_no_parasitics.tcl : bad input, banks read without parasitics
# ============================================================================
# check:   flat_timing
# env:     OWN_MODE=func OWN_CORNER=slow OWN_BANK_SPEF=tests/cases/own/bank_no_parasitics.spef
# expects: func-slow/parasitics
#
# The bank SPEF of this case holds one port net, without its load, so every
# other loaded net inside the four banks is read without parasitics. Nothing
# is edited here.
