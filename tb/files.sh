#!/bin/sh
# Write the testbench file list for the simulator or Verilator, from the repository root.
#   tb/files.sh > build/tb/files.f
set -e

kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref

echo "+define+FUNCTIONAL"
echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# Package first, then the units and the top
echo "rtl/acq_pkg.sv"
for file in rtl/*.sv; do
  [ "$file" = rtl/acq_pkg.sv ] || echo "$file"
done

echo "model/acq_model_pkg.sv"
for file in acq_tb_pkg acq_tb_sram_pkg acq_tb_if acq_tb_apb acq_tb_frontend acq_tb_env acq_tb_sram_check \
            acq_tb_sram_models acq_tb; do
  echo "tb/$file.sv"
done
