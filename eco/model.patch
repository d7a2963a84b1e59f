--- a/model/README.rst
+++ b/model/README.rst
@@ -25,7 +25,8 @@
    updates your copy of the scratch memory.
 #. Call ``grid_update`` with ``result.sums`` and ``result.active`` on your copy of the grid.
 #. Compare both copies with the memories through indirect reads, and OR ``scratch_sat`` and
-   ``grid_sat`` into your copies of the sticky STATUS bits.
+   ``grid_sat`` into your copies of the sticky STATUS bits. From release 1.2 either one also sets
+   ``IRQ_STATUS`` bit 7.
 
 For a sweep, hand ``sweep_model`` the twelve grids and the detector registers, and compare
 ``peak_read`` with the PEAK registers.
--- a/model/acq_model_pkg.sv
+++ b/model/acq_model_pkg.sv
@@ -369,7 +369,7 @@
     lane_field[16 +: LANES] = '1;
     if (is_phase_reg(addr)) return 32'h003F_FFFF;
     case (word_addr)
-      ADDR_IRQ_ENABLE: return 32'h0000_007F;
+      ADDR_IRQ_ENABLE: return 32'h0000_00FF;
       ADDR_CAPTURE_CFG: return 32'h0001_3F0F;
       ADDR_AGC_CFG: return 32'h0FFF_0FFF;
       ADDR_PRN: return 32'h0000_003F;
