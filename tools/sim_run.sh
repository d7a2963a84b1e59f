#!/bin/sh
# Simulator runs for the power checks
set -eu

usage() {
  echo "usage: $0 [-g] [-j THREADS] [-c CACHE] [-a SAIF -s SCOPE -f FROM_NS -t TO_NS] FILELIST TOP [SOURCE...] [-- PLUSARG...]" >&2
  exit 2
}

# Read the options
gate_level=0
threads=4
cache=""
activity=""
scope=""
from_ns=""
to_ns=""
while getopts "gj:c:a:s:f:t:" option; do
  case $option in
    g) gate_level=1 ;;
    j) threads=$OPTARG ;;
    c) cache=$OPTARG ;;
    a) activity=$OPTARG ;;
    s) scope=$OPTARG ;;
    f) from_ns=$OPTARG ;;
    t) to_ns=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || usage
file_list=$1
top=$2
shift 2

# Split sources from plusargs
sources=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  sources="$sources $1"
  shift
done
[ $# -gt 0 ] && shift

set -- poppy sim -f "$file_list" $sources --top "$top" --threads "$threads" --build-threads "$threads" "$@"
[ $gate_level -eq 1 ] && set -- "$@" -nospecify
[ -n "$cache" ] && set -- "$@" --cache "$cache"

# Times are in ticks of the finest precision, which is the bench's 1 ps.
if [ -n "$activity" ]; then
  [ -n "$scope" ] && [ -n "$from_ns" ] && [ -n "$to_ns" ] || usage
  set -- "$@" --activity "$activity" --activity-scope "$scope" \
    --activity-from "$((from_ns * 1000))" -timeout "$((to_ns * 1000))"
fi

echo "simulator: $*"
exec "$@"
