--- a/rtl/dac_output.sv
+++ b/rtl/dac_output.sv
@@ -15,16 +15,18 @@
   output logic [31:0] dac_data
 );
 
+  logic [31:0] data_q;
+
+  assign dac_data = mute ? 32'd0 : data_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dac_valid <= 1'b0;
-      dac_data  <= '0;
+      data_q    <= '0;
     end else begin
       dac_valid <= in_valid;
-      if (in_valid && mute) begin
-        dac_data <= '0;
-      end else if (in_valid) begin
-        dac_data <= {in_i, in_q};
+      if (in_valid) begin
+        data_q <= {in_i, in_q};
       end
     end
   end
