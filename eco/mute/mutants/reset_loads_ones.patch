--- a/rtl/dac_output.sv
+++ b/rtl/dac_output.sv
@@ -18,7 +18,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dac_valid <= 1'b0;
-      dac_data  <= '0;
+      dac_data  <= '1;
     end else begin
       dac_valid <= in_valid;
       if (in_valid && mute) begin
