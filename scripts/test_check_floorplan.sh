#!/usr/bin/env bash
# ============================================================================
# test_check_floorplan.sh : the floorplan check must fail on each bad input
# ============================================================================
# test_check_floorplan.sh ODB LEVEL VARIANT CASE...
set -euo pipefail

odb=$1
level=$2
variant=$3
shift 3
work=build/ci/floorplan_cases
mkdir -p "$work"
status=0

for case_file in "$@"; do
  name=$(basename "$case_file" .tcl)
  item=$(sed -n 's/^# expects: //p' "$case_file")
  if [[ -z "$item" ]]; then
    echo "CASE $name FAIL: no '# expects:' line"
    status=1
    continue
  fi
  printf 'read_db %s\nsource %s\nwrite_db %s\n' "$odb" "$case_file" "$work/$name.odb" > "$work/$name.make.tcl"
  if ! openroad -exit -no_init -threads 2 "$work/$name.make.tcl" > "$work/$name.make.log" 2>&1; then
    echo "CASE $name FAIL: the bad input could not be made (see $work/$name.make.log)"
    status=1
    continue
  fi
  set +e
  RBM_ODB="$work/$name.odb" RBM_LEVEL=$level RBM_VARIANT=$variant \
    openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl > "$work/$name.check.log" 2>&1
  code=$?
  set -e
  if [[ $code -ne 0 ]] && grep -Eq "^CHECK ${item} +FAIL" "$work/$name.check.log"; then
    echo "CASE $name PASS: the check failed on $item as it must"
  else
    echo "CASE $name FAIL: exit $code, item $item not reported failing (see $work/$name.check.log)"
    status=1
  fi
done
exit $status
