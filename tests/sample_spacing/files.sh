#!/bin/sh
# Sample spacing file list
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
# A netlist imports no package, but the model needs the RTL's.
if [ -d "$design" ]; then
  test -f "$design/acq_pkg.sv" || { echo "$0: $design has no acq_pkg.sv" >&2; exit 2; }
  echo "$design/acq_pkg.sv"
  for file in "$design"/*.sv; do
    [ "$file" = "$design/acq_pkg.sv" ] || echo "$file"
  done
else
  test -f "$design" || { echo "$0: $design is missing" >&2; exit 2; }
  echo "$root/rtl/acq_pkg.sv"
  echo "$design"
fi

# Model, bench packages and macro models, then the top
echo "$root/model/acq_model_pkg.sv"
for file in acq_tb_pkg acq_tb_sram_pkg acq_tb_if acq_tb_apb acq_tb_sram_check acq_tb_sram_models; do
  echo "$root/tb/$file.sv"
done
echo "$root/tests/sample_spacing/sample_spacing_tb.sv"
