--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -344,6 +344,7 @@
       stage1_threshold <= 16'hFFFF;
       stage2_threshold <= 16'hFFFF;
     end else if (bank_write) begin
+      control[6] <= command_wdata[6];
       if (is_control) begin
         control <= command_wdata[6:0];
       end
