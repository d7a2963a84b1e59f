#!/bin/sh
# Capture BIST file list
#   tests/bist_capture/files.sh RTL_FOLDER    the RTL units of that folder
#   tests/bist_capture/files.sh NETLIST.v     a flat netlist in their place
# Paths are absolute, so the list can be used from any folder.
set -e

[ $# -eq 1 ] || { echo "usage: $0 RTL_FOLDER|NETLIST" >&2; exit 2; }
design=$(realpath "$1")
root=$(realpath "$(dirname "$0")/../..")
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref

# Kit models, never tops
echo "+define+FUNCTIONAL"
for model in sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_stdcell/verilog/sg13g2_udp.v \
             sg13g2_stdcell/verilog/sg13g2_stdcell.v; do
  test -f "$kit/$model" || { echo "$0: $kit/$model is missing" >&2; exit 2; }
  echo "-v $kit/$model"
done

# Design, package first
if [ -d "$design" ]; then
  test -f "$design/acq_pkg.sv" || { echo "$0: $design has no acq_pkg.sv" >&2; exit 2; }
  echo "$design/acq_pkg.sv"
  for file in "$design"/*.sv; do
    [ "$file" = "$design/acq_pkg.sv" ] || echo "$file"
  done
else
  test -f "$design" || { echo "$0: $design is missing" >&2; exit 2; }
  echo "$design"
fi

# Macro models with their pin checks, then the top
for file in acq_tb_pkg acq_tb_sram_pkg acq_tb_sram_check acq_tb_sram_models; do
  echo "$root/tb/$file.sv"
done
echo "$root/tests/bist_capture/bist_capture_tb.sv"
