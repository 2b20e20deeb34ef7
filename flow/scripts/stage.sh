#!/usr/bin/env bash
# ============================================================================
# stage.sh : run a flow stage when its inputs' content changed
# ============================================================================
#
# stage.sh STAMP LOG INPUT... -- COMMAND...
#
# The stamp holds a hash of the command and of every input's content, so a
# stage is redone when either changes and never for a newer date alone.

set -euo pipefail

stamp=$1
log=$2
shift 2

inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
[[ $# -gt 0 ]] || { echo "stage.sh: no command after --" >&2; exit 2; }
shift

# Hash of command and inputs
digest=$(
  {
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
      [[ -f $input ]] || { echo "stage.sh: missing input $input" >&2; exit 2; }
      printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "up to date: $stamp"
  exit 0
fi

# Run and time
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
start=$(date +%s)
echo "running: $*" | tee "$log"
set +e
"$@" 2>&1 | tee -a "$log"
status=${PIPESTATUS[0]}
set -e
seconds=$(( $(date +%s) - start ))
echo "stage time: ${seconds} s, exit ${status}" | tee -a "$log"

[[ $status -eq 0 ]] || exit "$status"
echo "$digest" > "$stamp"
