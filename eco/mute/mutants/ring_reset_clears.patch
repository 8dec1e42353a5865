--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -325,7 +325,7 @@
 
   // The gate is also open in reset, so that these flops are cleared in a
   // simulation where the reset is low from time zero and never falls.
-  assign bank_enable = bank_write | !rst_n;
+  assign bank_enable = bank_write | !rst_n | !ring_ready;
 
   clock_gate u_bank_gate (
     .clk         (clk),
@@ -343,6 +343,8 @@
       nco_freq3        <= '0;
       stage1_threshold <= 16'hFFFF;
       stage2_threshold <= 16'hFFFF;
+    end else if (!ring_ready) begin
+      control[6] <= 1'b0;
     end else if (bank_write) begin
       if (is_control) begin
         control <= command_wdata[6:0];
