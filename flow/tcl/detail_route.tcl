# ============================================================================
# detail_route.tcl : detailed route and its violation count
# ============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/tcl/checks.tcl

open_stage 5_1_grt
read_constraints_built func
set_layers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router writes its markers every fifth iteration as well as at the
# end: top 8's 35 lasting markers stood through its fifth to seventh
# iterations (about 50 of its 192 minutes) and the step of ten wrote none of
# them. The reports change nothing in the route.
set drc_report $build/reports/5_route_drc.rpt
tee -variable drt_log [list detailed_route \
  -output_drc           $drc_report \
  -drc_report_iter_step 5 \
  -verbose              1]

# Markers left after the last iteration
set violations [lindex [regexp -all -inline -line {Number of violations = (\d+)} $drt_log] end]
if {$violations eq ""} {
  error "detail_route: the router reported no violation count"
}

check_antennas -report_file $build/reports/5_route_antennas.rpt

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
# Timing here is the placement estimate; the final stage extracts
estimate_parasitics -placement
flow_checks 1
stage_report 5_route [dict create router_violations $violations]
save_stage 5_route
