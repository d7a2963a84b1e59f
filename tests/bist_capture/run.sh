#!/bin/bash
# Capture BIST run
#   tests/bist_capture/run.sh WORK DESIGN              Verilator
#   tests/bist_capture/run.sh WORK DESIGN SIMULATOR...  the given simulator command
# DESIGN is an RTL folder or a flat netlist. Exit 0 on BENCH PASS, 1 on
# BENCH FAIL, 2 when the bench could not build or ended without a result.
set -uo pipefail

[ $# -ge 2 ] || { echo "usage: $0 WORK DESIGN [SIMULATOR...]" >&2; exit 2; }
work=$1
design=$2
shift 2
here=$(dirname "$0")
limit=${BIST_CAPTURE_TIMEOUT:-3600}

fail_to_run() {
  echo "bist_capture: ERROR $1"
  echo "bist_capture: could not run, counted as a failure"
  exit 2
}

# Write the file list
mkdir -p "$work" || fail_to_run "cannot make $work"
"$here/files.sh" "$design" > "$work/files.f" || fail_to_run "no file list for $design"

# Build with Verilator unless a simulator is given
if [ $# -eq 0 ]; then
  echo "bist_capture: building $design with Verilator"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "${JOBS:-4}" \
    --top-module bist_capture_tb -f "$work/files.f" --Mdir "$work/obj" -o bist_capture_tb \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail_to_run "the build failed, see $work/build.log"; }
  set -- "$work/obj/bist_capture_tb" +verilator+error+limit+1000
else
  set -- "$@" -f "$work/files.f"
fi

# Run, echoing each step
echo "bist_capture: $*"
start=$(date +%s)
timeout --kill-after=10 "$limit" "$@" 2>&1 | tee "$work/run.log" | \
  grep --line-buffered -E '^(\[[0-9.]* ns\]|BENCH|summary|bist_capture)'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
[ "$status" -ne 124 ] && [ "$status" -ne 137 ] || fail_to_run "stopped after $seconds s (limit $limit s)"

# Judge the result line and the exit code together
result=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -1)
echo "bist_capture: exit $status after $seconds s, ${result:-no result line}"
if grep -q '^BENCH FAIL' "$work/run.log"; then
  exit 1
fi
[ "$status" -eq 0 ] && [ "$result" = "BENCH PASS" ] || fail_to_run "no BENCH PASS with exit 0, see $work/run.log"
exit 0
