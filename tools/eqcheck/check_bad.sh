#!/usr/bin/env bash
# Equivalence check on a broken netlist

set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 [run.sh options] NETLIST OUTDIR [RTL...]" >&2
  exit 1
fi

# Split the options from the arguments
options=()
while [[ ${1:-} == --* ]]; do
  options+=("$1")
  [[ $1 == --scan || $1 == --no-scan ]] || { options+=("$2"); shift; }
  shift
done
netlist=$1
out_dir=$2
shift 2
tools_dir=$(dirname "$(readlink -f "$0")")

# Change one gate in a copy
mkdir -p "$out_dir"
python3 "$tools_dir/break_gate.py" "$netlist" "$out_dir/broken.v"

# Expect a difference
# Only exit 1 with a reported difference counts, because a refusal or a
# time-out shows nothing about the gate that was changed.
set +e
"$tools_dir/run.sh" "${options[@]}" "$out_dir/broken.v" "$out_dir" "$@"
status=$?
set -e
rm -f "$out_dir/broken.v"
if [[ $status -eq 1 ]] && grep -qE '"verdict": *"NOT-EQUIVALENT"' "$out_dir/report.json" 2>/dev/null; then
  echo "check_bad: the changed gate was found, as expected"
  exit 0
fi
echo "check_bad: expected exit 1 from the check, got $status" >&2
exit 1
