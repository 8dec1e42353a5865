--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -369,7 +369,7 @@
   end
 
   assign carrier_enable = control[3:0];
-  assign stage1_enable  = control[4];
+  assign stage1_enable  = control[4] & !control[6];
   assign stage2_enable  = control[5];
   assign mute           = control[6];
 
