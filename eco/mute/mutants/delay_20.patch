--- a/rtl/dac_output.sv
+++ b/rtl/dac_output.sv
@@ -15,13 +15,21 @@
   output logic [31:0] dac_data
 );
 
+  logic [19:0] mute_delay;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) mute_delay <= '0;
+    else mute_delay <= {mute_delay[18:0], mute};
+  end
+
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dac_valid <= 1'b0;
       dac_data  <= '0;
     end else begin
       dac_valid <= in_valid;
-      if (in_valid && mute) begin
+      if (in_valid && mute_delay[19]) begin
         dac_data <= '0;
       end else if (in_valid) begin
         dac_data <= {in_i, in_q};
