#!/usr/bin/env bash
# ============================================================================
# test_own.sh : each own check must fail on its bad input
# ============================================================================
#
# scripts/test_own.sh CASE...          (files in tests/cases/own)
#   env OWN_VARIANT, OWN_STAGE (database the edits start from, 6_final) and
#   the inputs of the checks (OWN_TOP_NETLIST, OWN_TOP_SPEF, ...)
#
# A case names its check, the level whose database it edits and the item
# that must fail. Database cases are Tcl run on a copy of the database, the
# flat timing cases are sourced by the check itself, the RTL case is a
# sed script applied to a copy of one RTL file, and an abstract case (.lef)
# stands in for the top's built abstract.

set -uo pipefail
cd "$(dirname "$0")/.."

variant=${OWN_VARIANT:-base}
stage=${OWN_STAGE:-6_final}
threads=${OWN_THREADS:-4}
work=build/own/faults
mkdir -p "$work"
status=0

field() {
  sed -n "s/^# $1: *//p" "$2"
}

# Copy of a level's database with the case applied, written as WHAT (db or
# verilog), and as a netlist too when NETLIST is given
edit_database() {
  local level=$1 case_file=$2 output=$3 what=$4 netlist=${5:-}
  printf 'source scripts/own/own.tcl\nread_db %s\nsource %s\nwrite_%s %s\n' \
    "build/$level/$variant/$stage.odb" "$case_file" "$what" "$output" > "$output.tcl"
  if [[ -n $netlist ]]; then
    printf 'write_verilog %s\n' "$netlist" >> "$output.tcl"
  fi
  openroad -exit -no_init -threads "$threads" "$output.tcl" > "$output.log" 2>&1
}

for case_file in "$@"; do
  name=$(basename "${case_file%.*}")
  check=$(field check "$case_file")
  level=$(field level "$case_file")
  expects=$(field expects "$case_file")
  settings=$(field env "$case_file")
  log=$work/$name.log
  if [[ -z $check || -z $expects ]]; then
    echo "CASE $name FAIL: no '# check:' or '# expects:' line"
    status=1
    continue
  fi

  case $check in
    keepout)
      # An abstract case is read in place of the built abstract
      if [[ $case_file == *.lef ]]; then
        OWN_LEVEL=rbm_top OWN_ODB=build/rbm_top/$variant/$stage.odb OWN_LEF=$case_file \
          openroad -exit -no_init -threads "$threads" scripts/own/keepout.tcl > "$log" 2>&1
        code=$?
      elif ! edit_database rbm_top "$case_file" "$work/$name.odb" db; then
        echo "CASE $name FAIL: the bad input could not be made (see $work/$name.odb.log)"
        status=1
        continue
      else
        OWN_LEVEL=rbm_top OWN_ODB=$work/$name.odb \
          openroad -exit -no_init -threads "$threads" scripts/own/keepout.tcl > "$log" 2>&1
        code=$?
      fi
      ;;
    utilization|slvt_share|channels|scan_enable)
      if ! edit_database "${level:-rbm_top}" "$case_file" "$work/$name.odb" db; then
        echo "CASE $name FAIL: the bad input could not be made (see $work/$name.odb.log)"
        status=1
        continue
      fi
      OWN_LEVEL=${level:-rbm_top} OWN_ODB=$work/$name.odb \
        openroad -exit -no_init -threads "$threads" "scripts/own/$check.tcl" > "$log" 2>&1
      code=$?
      ;;
    scan_shift)
      if ! edit_database "$level" "$case_file" "$work/$name.v" verilog; then
        echo "CASE $name FAIL: the bad input could not be made (see $work/$name.v.log)"
        status=1
        continue
      fi
      if [[ $level == rbm_bank ]]; then
        OWN_BANK_NETLIST=$work/$name.v OWN_WORK=$work/$name scripts/own/scan_shift.sh rbm_bank > "$log" 2>&1
      else
        OWN_TOP_NETLIST=$work/$name.v OWN_WORK=$work/$name scripts/own/scan_shift.sh rbm_top > "$log" 2>&1
      fi
      code=$?
      ;;
    port_nets)
      level=${level:-rbm_top}
      if ! edit_database "$level" "$case_file" "$work/$name.odb" db "$work/$name.v"; then
        echo "CASE $name FAIL: the bad input could not be made (see $work/$name.odb.log)"
        status=1
        continue
      fi
      if [[ $level == rbm_bank ]]; then
        OWN_LEVEL=$level OWN_ODB=$work/$name.odb OWN_BANK_NETLIST=$work/$name.v \
          openroad -exit -no_init -threads "$threads" scripts/own/port_nets.tcl > "$log" 2>&1
      else
        OWN_LEVEL=$level OWN_ODB=$work/$name.odb OWN_TOP_NETLIST=$work/$name.v \
          openroad -exit -no_init -threads "$threads" scripts/own/port_nets.tcl > "$log" 2>&1
      fi
      code=$?
      ;;
    flat_timing|port_clocks)
      env $settings OWN_CASE="$case_file" sta -no_splash -exit "scripts/own/$check.tcl" > "$log" 2>&1
      code=$?
      ;;
    reset_sim)
      file=$(field file "$case_file")
      edited=$work/$name/$(basename "$file")
      mkdir -p "$work/$name"
      sed -f "$case_file" "$file" > "$edited"
      if cmp -s "$file" "$edited"; then
        echo "CASE $name FAIL: the edit changed nothing in $file"
        status=1
        continue
      fi
      rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/rbm_top.json'))['files']))")
      OWN_RTL=${rtl/$file/$edited} OWN_WORK=$work/$name scripts/own/reset_sim.sh > "$log" 2>&1
      code=$?
      ;;
    *)
      echo "CASE $name FAIL: unknown check $check"
      status=1
      continue
      ;;
  esac

  line=$(grep -E "^FAIL  \S*/$expects( |$)" "$log" | head -1)
  if [[ $code -ne 0 && -n $line ]]; then
    echo "CASE $name PASS: $check failed on $expects as it must"
    echo "    $line"
  else
    echo "CASE $name FAIL: exit $code, item $expects not reported failing (see $log)"
    status=1
  fi
done
exit $status
