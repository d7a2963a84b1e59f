--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -164,8 +164,9 @@
   logic [LANES-1:0]           wdata_mask;
   logic                       command_ok;
 
-  logic [6:0]                 irq_status;
-  logic [6:0]                 irq_enable;
+  logic [7:0]                 irq_status;
+  logic [7:0]                 irq_enable;
+  logic                       clamp_pulse;
   logic                       scratch_sat_flag;
   logic                       grid_sat_flag;
   logic                       bist_refused_flag;
@@ -646,6 +647,8 @@
 
   // Interrupts and sticky status. New events win over a clear in the same
   // cycle.
+  assign clamp_pulse = scratch_sat || grid_sat;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_status <= '0;
@@ -662,13 +665,13 @@
       irq_pending <= |(irq_status & irq_enable);
 
       if (apply && addr == A_IRQ_STATUS) begin
-        irq_status <= (irq_status & ~wdata[6:0]) | {bist_done_pulse, done_pulse};
+        irq_status <= (irq_status & ~wdata[7:0]) | {clamp_pulse, bist_done_pulse, done_pulse};
       end else begin
-        irq_status <= irq_status | {bist_done_pulse, done_pulse};
+        irq_status <= irq_status | {clamp_pulse, bist_done_pulse, done_pulse};
       end
 
       if (apply && addr == A_IRQ_ENABLE) begin
-        irq_enable <= wdata[6:0];
+        irq_enable <= wdata[7:0];
       end
 
       if (apply && addr == A_STATUS) begin
@@ -709,8 +712,8 @@
         read_value[19:16] = captured_ms;
         read_value[28:24] = (busy[1] || busy[2]) ? current_block : 5'd0;
       end
-      A_IRQ_STATUS: read_value[6:0] = irq_status;
-      A_IRQ_ENABLE: read_value[6:0] = irq_enable;
+      A_IRQ_STATUS: read_value[7:0] = irq_status;
+      A_IRQ_ENABLE: read_value[7:0] = irq_enable;
       A_CAPTURE_CFG: begin
         read_value[3:0] = burst_ms;
         read_value[13:8] = capture_gain;
