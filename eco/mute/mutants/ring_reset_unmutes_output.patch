--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -371,7 +371,7 @@
   assign carrier_enable = control[3:0];
   assign stage1_enable  = control[4];
   assign stage2_enable  = control[5];
-  assign mute           = control[6];
+  assign mute           = control[6] & ring_ready;
 
   // ==========================================================================
   // Framing error counter
