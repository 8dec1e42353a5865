--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -167,7 +167,7 @@
   assign finish       = (decode & !table_start) | ((state == ACCESS) & table_ack);
 
   assign finish_refused = decode ? refused_here : table_refused;
-  assign finish_rdata   = decode ? read_data : table_rdata;
+  assign finish_rdata   = decode ? read_data : (table_rdata | {25'd0, control[6], 6'd0});
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
