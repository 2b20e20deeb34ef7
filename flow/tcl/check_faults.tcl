# ============================================================================
# check_faults.tcl : each stage check seen to fail on a bad input
# ============================================================================

# Injects one fault at a time into a placed database and expects the check
# that guards it to raise. Prints one line per fault and fails if any check
# stays silent.
source [file dirname [info script]]/common.tcl
source $flow_dir/tcl/checks.tcl

set stage $::env(RBM_STAGE)
set missed 0

proc expect_failure {name script} {
  global missed
  if {[catch {uplevel #0 $script} message]} {
    puts "FAULT CAUGHT  $name: [lindex [split $message \n] 0]"
  } else {
    puts "FAULT MISSED  $name"
    incr missed
  }
}

open_stage $stage
read_constraints func
estimate_parasitics -placement
set legal [expr {$stage eq "3_place"}]
flow_checks $legal

# A constraint that matches nothing
set bad_sdc $build/check_faults.sdc
set file [open $bad_sdc w]
puts $file "source $flow_dir/sdc/$level.sdc"
puts $file "set_false_path -to \[get_ports no_such_port\]"
close $file
expect_failure "unmatched constraint" [list read_constraints func $bad_sdc]

# A register cut off its clock
set flop ""
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { set flop $inst; break }
}
set clock_net [[$flop findITerm CLK] getNet]
[$flop findITerm CLK] disconnect
expect_failure "unconstrained endpoint" {check_constrained}
[$flop findITerm CLK] connect $clock_net

# A macro turned R90, then one pushed off the die
set macro ""
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
set orient [$macro getOrient]
lassign [$macro getOrigin] x y
$macro setPlacementStatus PLACED
$macro setOrient R90
expect_failure "macro turned R90" {check_macros}
$macro setOrient $orient
$macro setLocation $x [expr {[[[block] getDieArea] yMax] - 1000}]
expect_failure "macro off the die" {check_macros}
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# A cell without its VDD
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { set cell $inst; break }
}
[$cell findITerm VDD] disconnect
expect_failure "unconnected supply" [list check_supplies $legal]

# A cell inside the top's keep-out, once legalized
if {$level eq "rbm_top" && $legal} {
  lassign [keepout_box] keep_x1 keep_y1
  lassign [$cell getOrigin] x y
  $cell setLocation [um [expr {$keep_x1 + 2.0}]] [um [expr {$keep_y1 + 2.0}]]
  expect_failure "cell in the keep-out" {check_keepout 1}
  $cell setLocation $x $y
}

file delete $bad_sdc
if {$missed} {
  error "check_faults: $missed faults not caught"
}
puts "check_faults: every fault caught"
