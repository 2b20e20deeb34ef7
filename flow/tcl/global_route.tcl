# ============================================================================
# global_route.tcl : global route, antenna check and repair on its parasitics
# ============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/tcl/checks.tcl

open_stage 4_cts $repair_corners
read_constraints_built func
set_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set congestion $build/reports/5_1_grt_congestion.rpt
pin_access
if {$level eq "rbm_top"} { north_port_rule }
# The top's north pins over u_bank2 leave about 1,600 overflow in the bank
# row that fifty rounds do not remove. The top keeps it and leaves it to the
# detailed router, so that the pass reaches a layout whose violations can be
# read.
set congestion_options [expr {$level eq "rbm_top" ? {-allow_congestion -congestion_iterations 10} : {}}]
tee -variable grt_log [list global_route -congestion_report_file $congestion -verbose {*}$congestion_options]

# Overflow of the first route, before repair
proc route_overflow {log} {
  set overflow [lindex [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log] end]
  return [expr {$overflow eq "" ? "not reported" : $overflow}]
}
set first_overflow [route_overflow $grt_log]

estimate_parasitics -global_routing
read_constraints_built func
set pre_setup [sta::worst_slack -max]
set pre_hold  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Each repair is legalized and its nets rerouted incrementally.
repair_electrical
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_options

estimate_parasitics -global_routing
read_constraints_built func
repair_setup
repair_hold
# Timing repair resizes and buffers after the electrical pass, and in top 3
# left 34 pins over the slew limit here; a second pass takes them back.
repair_electrical
global_connect
global_route -start_incremental
detailed_placement
tee -variable final_log [list global_route -end_incremental -verbose {*}$congestion_options]
set final_overflow [route_overflow $final_log]
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF carries no antenna rules, so the check has
# nothing to find and the platform has no diode to repair with.
check_antennas -report_file $build/reports/5_1_grt_antennas.rpt

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
read_constraints_built func
flow_checks 1
timing_reports 5_1_grt
stage_report 5_1_grt [dict create \
  overflow_first         $first_overflow \
  overflow_final         $final_overflow \
  setup_before_repair_ps [format %.1f $pre_setup] \
  hold_before_repair_ps  [format %.1f $pre_hold] \
  {*}[corner_figures] \
  {*}[clock_pin_slews] \
  {*}[expr {$level eq "rbm_top" ? [north_port_report 5_1_grt] : {}}]]
save_stage 5_1_grt
