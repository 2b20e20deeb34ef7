# ============================================================================
# sdc_check.tcl : read one mode's constraints with warnings as errors
# ============================================================================

# The flow times func; this session holds the other mode's SDC to the same
# rule on a stage's database. Its unconstrained endpoints are not judged
# here, because OpenSTA passes no clock edge through a gate whose test
# enable is held at 1.
source [file dirname [info script]]/common.tcl

set mode $::env(RBM_CHECK_MODE)
open_stage $::env(RBM_STAGE)
read_constraints $mode
puts "sdc_check: $level.sdc reads clean in $mode mode on $::env(RBM_STAGE)"
