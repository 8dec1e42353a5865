--- a/rtl/pulse_generator.sv
+++ b/rtl/pulse_generator.sv
@@ -76,7 +76,7 @@
       running      <= 1'b1;
       step         <= '0;
       table_select <= start_table;
-    end else if (running && phase[3]) begin
+    end else if (running && phase[3] && !percale_cfr.u_regs.control[6]) begin
       step <= step + 9'd1;
       if (step == DRAIN_END) begin
         running <= 1'b0;
