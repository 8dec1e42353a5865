--- a/rtl/dac_output.sv
+++ b/rtl/dac_output.sv
@@ -20,7 +20,7 @@
       dac_valid <= 1'b0;
       dac_data  <= '0;
     end else begin
-      dac_valid <= in_valid;
+      dac_valid <= in_valid & !mute;
       if (in_valid && mute) begin
         dac_data <= '0;
       end else if (in_valid) begin
