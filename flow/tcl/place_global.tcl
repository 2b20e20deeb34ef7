# ============================================================================
# place_global.tcl : global placement and scan stitching
# ============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/tcl/scan_stitch.tcl
source $flow_dir/tcl/checks.tcl

open_stage 2_4_scan
read_constraints func

# ----------------------------------------------------------------------------
# Wirelength-driven pass
# ----------------------------------------------------------------------------
# Only sets the flops' locations for stitching; the timing-driven pass
# follows in the placement stage.
global_placement -density $gpl_density {*}$gpl_options

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch
global_connect

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
flow_checks 0
stage_report 3_1_global_place
save_stage 3_1_global_place
