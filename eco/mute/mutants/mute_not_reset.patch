--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -336,7 +336,7 @@
 
   always_ff @(posedge bank_clk or negedge rst_n) begin
     if (!rst_n) begin
-      control          <= '0;
+      control[5:0]     <= '0;
       nco_freq0        <= '0;
       nco_freq1        <= '0;
       nco_freq2        <= '0;
