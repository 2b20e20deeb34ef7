#!/usr/bin/env bash
# ============================================================================
# synth.sh : ORFS synthesis of one level into its build folder
# ============================================================================
#
# synth.sh LEVEL BUILD [MAKE_ARGS...]

set -euo pipefail

level=$1
build=$2
shift 2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
orfs=$build/orfs

# The platform's list is replaced, not extended, on make's command line:
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN.
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

rm -rf "$orfs"
mkdir -p "$orfs" "$build/reports"
make -f "$flow_home/Makefile" \
  FLOW_HOME="$flow_home" \
  DESIGN_CONFIG="flow/$level/config.mk" \
  WORK_HOME="$orfs" \
  RESULTS_DIR="$orfs/results" \
  LOG_DIR="$orfs/logs" \
  REPORTS_DIR="$orfs/reports" \
  OBJECTS_DIR="$orfs/objects" \
  NUM_CORES="${THREADS:-8}" \
  DONT_USE_CELLS="$dont_use" \
  "$@" \
  synth

cp "$orfs/results/1_2_yosys.v" "$build/1_synth.v"
cp "flow/sdc/$level.sdc" "$build/1_synth.sdc"

# Cell counts
python3 "$(dirname "$0")/synth_report.py" "$orfs/reports/synth_stat.txt" "$build/1_synth.v" \
  > "$build/reports/1_synth.rpt"
cat "$build/reports/1_synth.rpt"
