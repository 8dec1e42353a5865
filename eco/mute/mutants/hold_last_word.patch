--- a/rtl/dac_output.sv
+++ b/rtl/dac_output.sv
@@ -21,9 +21,7 @@
       dac_data  <= '0;
     end else begin
       dac_valid <= in_valid;
-      if (in_valid && mute) begin
-        dac_data <= '0;
-      end else if (in_valid) begin
+      if (in_valid && !mute) begin
         dac_data <= {in_i, in_q};
       end
     end
