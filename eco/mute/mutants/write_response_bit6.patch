--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -204,7 +204,7 @@
   always_ff @(posedge clk) begin
     if (finish) begin
       response_refused <= finish_refused;
-      response_rdata   <= (command_write || finish_refused) ? 32'd0 : finish_rdata;
+      response_rdata   <= (command_write || finish_refused) ? {25'd0, command_write & is_control & control[6], 6'd0} : finish_rdata;
     end
   end
 
