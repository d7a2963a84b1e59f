#!/usr/bin/env bash
# Register-by-register equivalence of two netlists

set -euo pipefail

usage() {
  echo "usage: $0 [--threads N] [--budget SECONDS] GOLDEN CANDIDATE OUTDIR" >&2
  exit 2
}

# Read the arguments
threads=2
budget=600
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --threads) threads=$2; shift ;;
    --budget) budget=$2; shift ;;
    *) usage ;;
  esac
  shift
done
[[ $# -eq 3 ]] || usage
golden=$1
candidate=$2
out_dir=$3
for path in "$golden" "$candidate"; do
  [[ -f $path ]] || { echo "equivalence: $path is missing" >&2; exit 2; }
done
[[ -n ${PDK_ROOT:-} ]] || { echo "equivalence: PDK_ROOT is not set" >&2; exit 2; }

# Lay out the work folder
# The checker refuses a path through a symbolic link and inputs in its
# working folder, so both netlists go one folder below the real path.
work=$(readlink -f "$out_dir")
mkdir -p "$work"
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir "$work/inputs"
cp "$golden" "$work/inputs/golden.v"
cp "$candidate" "$work/inputs/candidate.v"

# List the slow libraries
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
options=(--top warminster_acq --paired --clock clk --clock pclk --threads "$threads" --wall "$budget"
  --report report.json --log eqcheck.log)
for library in sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
  sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib; do
  [[ -f $kit/$library ]] || { echo "equivalence: $kit/$library is missing" >&2; exit 2; }
  options+=(--lib "$kit/$library")
done

# Compare
# Paired registers make each flip-flop and clock-gate latch a cut point, so
# the check is combinational: every register pin, macro pin and output.
cd "$work"
start=$(date +%s)
set +e
eqcheck inputs/golden.v inputs/candidate.v "${options[@]}" > run.log 2>&1
status=$?
set -e
rm -f inputs/golden.v inputs/candidate.v
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 -E '^(EQUIVALENT|NOT-EQUIVALENT)' run.log | cut -d' ' -f1 || true)
first=$(grep -m1 'first difference:' run.log | sed 's/^ *first difference: *//' || true)

# Report one line
# Exit 0 passes only with the verdict beside it. Any other exit is no
# answer, which proves nothing either way.
if [[ $status -eq 0 && $verdict == EQUIVALENT ]]; then
  echo "equivalence: equal after $seconds s"
  exit 0
fi
if [[ $status -eq 1 && $verdict == NOT-EQUIVALENT ]]; then
  echo "equivalence: different after $seconds s, first at ${first:-an unnamed point}"
  exit 1
fi
echo "equivalence: no answer after $seconds s (exit $status), log in $work/run.log"
exit 2
