--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -285,12 +285,22 @@
   // Read data
   // ==========================================================================
 
+  logic [15:0] stage1_peaks_held;
+  logic [15:0] stage2_peaks_held;
+
+  always_ff @(posedge clk) begin
+    if (!control[6]) begin
+      stage1_peaks_held <= stage1_peak_count;
+      stage2_peaks_held <= stage2_peak_count;
+    end
+  end
+
   always_comb begin
     case (command_addr[1:0])
       2'd0: stage_read = command_addr[3] ? stage2_threshold : stage1_threshold;
       2'd1: stage_read = command_addr[3] ? {7'd0, stage2_shadow_busy, 7'd0, stage2_active_table}
                                          : {7'd0, stage1_shadow_busy, 7'd0, stage1_active_table};
-      2'd2: stage_read = command_addr[3] ? stage2_peak_count : stage1_peak_count;
+      2'd2: stage_read = command_addr[3] ? stage2_peaks_held : stage1_peaks_held;
       default: stage_read = command_addr[3] ? stage2_drop_count : stage1_drop_count;
     endcase
   end
