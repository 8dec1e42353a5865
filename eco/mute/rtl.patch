--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -47,6 +47,7 @@
 
   output logic        table_value,
   output logic [15:0] count_wdata,
+  output logic        mute,
 
   output logic        tbl_write,
   output logic [8:0]  tbl_addr,
@@ -114,7 +115,7 @@
   logic        bank_write;
   logic        bank_enable;
   logic        bank_clk;
-  logic [5:0]  control;
+  logic [6:0]  control;
   logic [15:0] framing_errors;
   logic        framing_write;
 
@@ -299,7 +300,7 @@
     if (is_id) begin
       read_data = BLOCK_ID;
     end else if (is_control) begin
-      read_data = {26'd0, control};
+      read_data = {25'd0, control};
     end else if (is_status) begin
       read_data = {22'd0, stage2_shadow_busy, stage1_shadow_busy, 2'd0, stage2_active_table, stage1_active_table, 3'd0, anchored};
     end else if (is_framing) begin
@@ -344,7 +345,7 @@
       stage2_threshold <= 16'hFFFF;
     end else if (bank_write) begin
       if (is_control) begin
-        control <= command_wdata[5:0];
+        control <= command_wdata[6:0];
       end
       if (is_nco && (command_addr[1:0] == 2'd0)) begin
         nco_freq0 <= command_wdata;
@@ -370,6 +371,7 @@
   assign carrier_enable = control[3:0];
   assign stage1_enable  = control[4];
   assign stage2_enable  = control[5];
+  assign mute           = control[6];
 
   // ==========================================================================
   // Framing error counter
--- a/rtl/dac_output.sv
+++ b/rtl/dac_output.sv
@@ -5,6 +5,7 @@
 module dac_output (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        mute,
 
   input  logic        in_valid,
   input  logic [15:0] in_i,
@@ -20,7 +21,9 @@
       dac_data  <= '0;
     end else begin
       dac_valid <= in_valid;
-      if (in_valid) begin
+      if (in_valid && mute) begin
+        dac_data <= '0;
+      end else if (in_valid) begin
         dac_data <= {in_i, in_q};
       end
     end
--- a/rtl/percale_cfr.sv
+++ b/rtl/percale_cfr.sv
@@ -104,6 +104,7 @@
   logic [15:0]  stage2_drop_count;
   logic         table_value;
   logic [15:0]  count_wdata;
+  logic         mute;
 
   // Table access
   logic         tbl_write;
@@ -308,6 +309,7 @@
   dac_output u_dac (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .mute      (mute),
     .in_valid  (stage2_valid),
     .in_i      (stage2_i),
     .in_q      (stage2_q),
@@ -382,6 +384,7 @@
     .stage2_drop_count   (stage2_drop_count),
     .table_value         (table_value),
     .count_wdata         (count_wdata),
+    .mute                (mute),
     .tbl_write           (tbl_write),
     .tbl_addr            (tbl_addr),
     .tbl_wdata           (tbl_wdata),
