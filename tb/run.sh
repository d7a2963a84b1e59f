#!/bin/sh
# Build the testbench with Verilator and run it, from the repository root.
#   tb/run.sh                         build, then every run
#   tb/run.sh +test=bist +seed=5      build, then one run
# BUILD (default build/tb) holds the file list, the model and the logs.
set -e

build=${BUILD:-build/tb}
mkdir -p "$build"
tb/files.sh > "$build/files.f"

# Build
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "${JOBS:-8}" \
  --top-module acq_tb -f "$build/files.f" --Mdir "$build/obj" -o acq_tb > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

# Runs
if [ $# -gt 0 ]; then
  set -- "$*"
else
  set -- "+test=workload +seed=1" "+test=reset_clk +seed=2" "+test=reset_apb +seed=3" \
         "+test=reset_mem +seed=4" "+test=refusals +seed=5" "+test=bist +seed=6" \
         "+test=bist_fail +seed=11" "+test=last_group +seed=7" "+test=full_scale +seed=8" \
         "+test=detector +seed=9" "+test=job_agc +seed=10" "+test=clamp_irq +seed=12"
fi
status=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/acq_tb" $run +period_ns=7.6368 > "$build/$name.log" 2>&1 || true
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  # Verilator's own report lines after $finish start with "- "
  result=$(grep -v '^- ' "$build/$name.log" | tail -n 1)
  [ "$result" = "BENCH PASS" ] || { result="FAIL ($result)"; status=1; }
  printf '%-28s %6.1f s  %s\n' "$name" "$seconds" "$result"
done
exit $status
