#!/bin/bash
# Sample spacing run
set -uo pipefail

usage() {
  echo "usage: $0 WORK DESIGN [SIMULATOR...]" >&2
  echo "  DESIGN is an RTL folder or a flat netlist. Without a simulator command the bench runs in Verilator." >&2
  exit 2
}

[ $# -ge 2 ] || usage
work=$1
design=$2
shift 2
here=$(dirname "$0")
limit=${SAMPLE_SPACING_TIMEOUT:-1800}
plusargs="+seed=${SAMPLE_SPACING_SEED:-1} ${SAMPLE_SPACING_ARGS:-}"

fail_to_run() {
  echo "sample_spacing: ERROR $1"
  echo "sample_spacing: could not run, counted as a failure"
  exit 2
}

# Write the file list
mkdir -p "$work" || fail_to_run "cannot make $work"
"$here/files.sh" "$design" > "$work/files.f" || fail_to_run "no file list for $design"

# Build with Verilator unless a simulator is given
if [ $# -eq 0 ]; then
  echo "sample_spacing: building $design with Verilator"
  start=$(date +%s)
  # Compile the model at -O1, which halves the build of the default -Os and runs faster
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "${JOBS:-4}" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module sample_spacing_tb -f "$work/files.f" --Mdir "$work/obj" -o sample_spacing_tb \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail_to_run "the build failed, see $work/build.log"; }
  echo "sample_spacing: built in $(( $(date +%s) - start )) s"
  # shellcheck disable=SC2086
  set -- "$work/obj/sample_spacing_tb" +verilator+error+limit+1000 $plusargs
else
  # shellcheck disable=SC2086
  set -- "$@" -f "$work/files.f" $plusargs
fi

# Run, echoing each step
echo "sample_spacing: $*"
start=$(date +%s)
timeout --kill-after=10 "$limit" "$@" 2>&1 | tee "$work/run.log" | \
  grep --line-buffered -E '^(\[[0-9.]* ns\]|  |BENCH|summary|sample_spacing)'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
[ "$status" -ne 124 ] && [ "$status" -ne 137 ] || fail_to_run "stopped after $seconds s (limit $limit s)"

# Judge the result line and the exit code together
result=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -1)
echo "sample_spacing: exit $status after $seconds s, ${result:-no result line}"
if grep -q '^BENCH FAIL' "$work/run.log"; then
  exit 1
fi
[ "$status" -eq 0 ] && [ "$result" = "BENCH PASS" ] || fail_to_run "no BENCH PASS with exit 0, see $work/run.log"
exit 0
