#!/usr/bin/env bash
# ============================================================================
# copy_synth.sh : revised outline's netlist from the base synthesis
# ============================================================================
#
# copy_synth.sh BASE_BUILD BUILD

set -euo pipefail

mkdir -p "$2/reports"
cp "$1/1_synth.v" "$1/1_synth.sdc" "$2/"
cp "$1/reports/1_synth.rpt" "$2/reports/"
cat "$2/reports/1_synth.rpt"
