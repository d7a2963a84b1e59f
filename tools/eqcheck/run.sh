#!/usr/bin/env bash
# Equivalence check against the RTL

set -euo pipefail
trap 'echo "eqcheck: setup failed at line $LINENO" >&2; exit 5' ERR

usage() {
  echo "usage: $0 [--scan | --no-scan] [--stages DIR] [--threads N] [--budget SECONDS] NETLIST OUTDIR [RTL...]" >&2
  exit 5
}

# Read the arguments
scan=auto
stages=build/synth/stages
threads=8
budget=1200
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --scan) scan=yes ;;
    --no-scan) scan=no ;;
    --stages) stages=$2; shift ;;
    --threads) threads=$2; shift ;;
    --budget) budget=$2; shift ;;
    *) usage ;;
  esac
  shift
done
[[ $# -ge 2 ]] || usage
netlist=$1
out_dir=$2
shift 2
if [[ $# -gt 0 ]]; then
  rtl=("$@")
else
  rtl=(rtl/acq_pkg.sv)
  for file in rtl/*.sv; do
    [[ $file == rtl/acq_pkg.sv ]] || rtl+=("$file")
  done
fi
tools_dir=$(dirname "$(readlink -f "$0")")

# Check the inputs
for path in "$netlist" "$stages" "${rtl[@]}"; do
  [[ -e $path ]] || { echo "eqcheck: $path is missing" >&2; exit 5; }
done

# Resolve the work folder
# The checker refuses a path through a symbolic link, and build/ is one.
work=$(readlink -f "$out_dir")
mkdir -p "$work"
rm -rf "$work/inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/inputs"
echo "eqcheck: $netlist in $work"

# Decide on scan
if [[ $scan == auto ]]; then
  if grep -qE '^\s*sg13g2_sdf\w*\s' "$netlist"; then scan=yes; else scan=no; fi
fi
echo "eqcheck: scan $scan"

# List the slow libraries
[[ -n ${PDK_ROOT:-} ]] || { echo "eqcheck: PDK_ROOT is not set" >&2; exit 5; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# Write the reference
# After stitching, scan_out carries the chains, while the RTL ties it low, so
# the port comes off both sides.
options=(--top warminster_acq --ignore-assertions)
for library in "${libraries[@]}"; do options+=(--lib "$library"); done
[[ $scan == yes ]] && options+=(--remove-port scan_out)
echo "eqcheck: writing the reference from ${#rtl[@]} sources"
gatesyn ref "${options[@]}" --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" "${rtl[@]}" \
  > "$work/reference.log" 2>&1 || { cat "$work/reference.log" >&2; exit 5; }

# Copy the netlist and hints
if [[ $scan == yes ]]; then
  python3 "$tools_dir/remove_port.py" "$netlist" scan_out "$work/inputs/netlist.v"
else
  cp "$netlist" "$work/inputs/netlist.v"
fi
cp -r "$stages" "$work/inputs/stages"

# Write the job
quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$tools_dir/job.yaml.in" > "$work/job.yaml"
if [[ $scan == yes ]]; then
  printf '\n# Scan\nconstants: {scan_en: 0, test_mode: 0}\n' >> "$work/job.yaml"
fi

# Run the check
# Only exit 0 passes. Exit 2 (no answer) can hide a real difference.
echo "eqcheck: running, wall budget ${budget} s, $threads threads"
trap - ERR
cd "$work"
start=$(date +%s)
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h 'Verdict:' run.log eqcheck.log 2>/dev/null | tail -1 | sed 's/^.*Verdict:/eqcheck: verdict/' || true
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s, log in $work/run.log"
exit $status
