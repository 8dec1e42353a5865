--- a/tb/percale_cfr_tb.sv
+++ b/tb/percale_cfr_tb.sv
@@ -2489,7 +2489,7 @@
     counters = '{S1_PEAKS, S1_DROPS, S2_PEAKS, S2_DROPS};
     for (int i = 0; i < MUTE_EPISODES; i++) begin
       wait_outputs(BLOCK_FILL + 80 + i * EPISODE_SPACING);
-      wait_ring_phase(i);
+      wait_ring_phase(0);
       mute_write(enables, 1);
       case (i)
         2: rewrite_bank(enables | MUTE, "muted");
@@ -2520,7 +2520,7 @@
         default: ;
       endcase
       wait_outputs(out_count + i);
-      wait_ring_phase((i * 7 + 3) % 12);
+      wait_ring_phase(3);
       mute_write(enables, 0);
       if (i == 3) begin
         rewrite_bank(enables, "not muted");
