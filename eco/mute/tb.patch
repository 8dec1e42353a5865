--- a/tb/percale_cfr_tb.sv
+++ b/tb/percale_cfr_tb.sv
@@ -405,6 +405,18 @@
   bit          hold_armed;
   logic [31:0] last_word;
 
+  // MUTE as the output shows it. A write that changes it leaves the
+  // output free to change from the request's arrival at the block until the
+  // first strobe after its response is on ring_out.
+  typedef enum {MUTE_OFF, MUTE_ON, MUTE_SETTING, MUTE_CLEARING} mute_state_t;
+
+  mute_state_t mute_state;
+  int          mute_change;
+
+  // A strobe is taken at the clk edge that ends it, so a strobe still on
+  // dac_valid when a response appears on ring_out counts as after it.
+  real         out_time [MAX_OUTPUTS];
+
   longint      latency_min;
   longint      latency_max;
   int          latency_count;
@@ -427,6 +439,8 @@
     interval_count = 0;
     peak_to_pulse_max = -1;
     timing_reports = 0;
+    mute_state = MUTE_OFF;
+    mute_change = -1;
   end
 
   function automatic void timing_fail(input string reason);
@@ -437,6 +451,51 @@
     timing_reports++;
   endfunction
 
+  function automatic void mute_mismatch(input int o, input logic [31:0] word, input string reason);
+    if (mismatches < 10)
+      fail($sformatf("output sample %0d (composite %0d): dac_data %08h %s", o, o - BLOCK_FILL, word, reason));
+    else
+      errors++;
+    mismatches++;
+  endfunction
+
+  // A strobe that carries 0 where the composite is not 0, or the composite
+  // again, fixes the output's state for every later strobe.
+  function automatic void check_muted(input int o);
+    bit listed;
+    bit composite;
+    bit decisive;
+
+    listed = o < expected_count;
+    composite = listed && dac_data === expected_word[o];
+    decisive = listed && expected_word[o] !== 32'h0;
+    case (mute_state)
+      MUTE_ON: begin
+        if (dac_data !== 32'h0)
+          mute_mismatch(o, dac_data, "while muted");
+      end
+      MUTE_SETTING: begin
+        if (dac_data === 32'h0 && decisive) begin
+          mute_state = MUTE_ON;
+          mute_change = o;
+        end else if (listed && !composite) begin
+          mute_mismatch(o, dac_data, $sformatf("as MUTE is set, neither 0 nor the composite %08h",
+                                               expected_word[o]));
+        end
+      end
+      MUTE_CLEARING: begin
+        if (composite && decisive) begin
+          mute_state = MUTE_OFF;
+          mute_change = o;
+        end else if (listed && dac_data !== 32'h0) begin
+          mute_mismatch(o, dac_data, $sformatf("as MUTE is cleared, neither 0 nor the composite %08h",
+                                               expected_word[o]));
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
   // Peak to pulse, from the ports: sample j enters stage 2 at
   // out_cycle(j) - 1 - 540 (one output register, then the stage latency of
   // 540 cycles). The first pulse sample of a peak at j meets sample j - 128,
@@ -478,7 +537,10 @@
       if (o < MAX_OUTPUTS) begin
         out_cycle[o] = cycle;
         out_word[o] = dac_data;
-        if (o < expected_count && dac_data !== expected_word[o]) begin
+        out_time[o] = $realtime;
+        if (mute_state != MUTE_OFF) begin
+          check_muted(o);
+        end else if (o < expected_count && dac_data !== expected_word[o]) begin
           if (mismatches < 10)
             fail($sformatf("output sample %0d (composite %0d): dac_data %08h, expected %08h",
                            o, o - BLOCK_FILL, dac_data, expected_word[o]));
@@ -674,7 +736,7 @@
   localparam logic [11:0] RW_WORD  [RW_COUNT] = '{12'h001, 12'h003, 12'h004, 12'h005, 12'h006, 12'h007,
                                                   12'h010, 12'h012, 12'h013, 12'h018, 12'h01A, 12'h01B,
                                                   12'h011};
-  localparam logic [31:0] RW_MASK  [RW_COUNT] = '{32'h3F, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+  localparam logic [31:0] RW_MASK  [RW_COUNT] = '{32'h7F, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                                   32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF,
                                                   32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'h1};
   localparam logic [31:0] RW_RESET [RW_COUNT] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'hFFFF,
@@ -1561,7 +1623,7 @@
   localparam int TRACKED = 8;
   localparam logic [11:0] TRACKED_WORD [TRACKED] = '{CONTROL, NCO_FREQ0, NCO_FREQ0 + 12'd1, NCO_FREQ0 + 12'd2,
                                                      S1_THRESHOLD, S2_THRESHOLD, S1_TABLE, S2_TABLE};
-  localparam logic [31:0] TRACKED_MASK [TRACKED] = '{32'h3F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+  localparam logic [31:0] TRACKED_MASK [TRACKED] = '{32'h7F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                                      32'hFFFF, 32'hFFFF, 32'h1, 32'h1};
 
   logic [31:0] tracked_value [TRACKED];
@@ -2173,6 +2235,359 @@
   endtask
 
   // ==========================================================================
+  // Run: enables, then MUTE
+  // ==========================================================================
+
+  localparam logic [31:0] MUTE = 32'h40;
+
+  localparam int MUTE_EPISODES   = 12;
+  localparam int EPISODE_SPACING = 320;
+  localparam int LONG_EPISODE    = 240;
+  localparam int RESTART_SAMPLES = 400;
+
+  int          mute_changes;
+  int          mute_delay_min;
+  int          mute_delay_max;
+  int          mute_margin_min;
+  bit [1:0]    mute_positions;
+  bit [3:0]    mute_strobe_phases [2];
+  bit [7:0]    mute_frame_phases [2];
+
+  // A slot is on ring_out from the ring_clk edge that drives it, half a
+  // period before the falling edge that reads it here, and a whole period
+  // before the master samples it.
+  real         control_response_time;
+
+  initial
+    control_response_time = -1.0;
+
+  always @(negedge ring_clk)
+    if (ring_out_valid === 1'b1 && ring_out_cmd == WRITE_RESPONSE && ring_out_addr == {BLOCK, CONTROL})
+      control_response_time = $realtime - ring_period / 2.0;
+
+  // Value that the case writes to a register before the stream
+  function automatic logic [31:0] setup_value(input logic [11:0] word);
+    logic [31:0] value;
+
+    value = 0;
+    for (int i = 0; i < setup_count; i++)
+      if (setup_before_stream(i) && case_setup[i * 3 + 1][11:0] == word)
+        value = case_setup[i * 3 + 2][31:0];
+    return value;
+  endfunction
+
+  // First table word that the case writes with bit 6 at the given value
+  function automatic logic [11:0] case_table_word(input logic [11:0] base, input int size, input bit bit6);
+    logic [11:0] word;
+    logic [31:0] value;
+
+    for (int i = 0; i < setup_count; i++) begin
+      word = case_setup[i * 3 + 1][11:0];
+      value = setup_value(word);
+      if (setup_before_stream(i) && word >= base && word < base + 12'(size) && value[6] == bit6)
+        return word;
+    end
+    fail($sformatf("case writes no word of table %03h with bit 6 at %0d", base, bit6));
+    return base;
+  endfunction
+
+  task automatic control_write(input logic [31:0] data, input string what);
+    logic [2:0]  cmd;
+    logic [31:0] rdata;
+
+    ring(1, CONTROL, data, cmd, rdata);
+    if (cmd != WRITE_RESPONSE)
+      fail($sformatf("%s: write %03h = %08h got %s", what, CONTROL, data, cmd_name(cmd)));
+    else if (rdata !== 32'h0)
+      fail($sformatf("%s: response to CONTROL = %08h carries %08h", what, data, rdata));
+  endtask
+
+  // The request reaches the block's input register one ring_clk edge after
+  // it leaves the master. From then on the output may change at any strobe,
+  // and the first strobe after the response is on ring_out must carry the
+  // new MUTE, as must every strobe after it.
+  task automatic mute_write(input logic [31:0] enables, input bit mute);
+    int     sent;
+    int     opened;
+    int     deadline;
+    int     delay;
+    bit     changing;
+    longint arrival_cycle;
+    string  what;
+
+    what = mute ? "MUTE set" : "MUTE cleared";
+    sent = u_master.own_sent_count;
+    opened = -1;
+    changing = 0;
+    mute_change = -1;
+    control_response_time = -1.0;
+    fork
+      control_write(enables | (mute ? MUTE : 32'h0), what);
+      begin
+        wait (u_master.own_sent_count != sent);
+        @(posedge ring_clk);
+        opened = out_count;
+        arrival_cycle = cycle;
+        if (mute && mute_state == MUTE_OFF)
+          mute_state = MUTE_SETTING;
+        else if (!mute && mute_state == MUTE_ON)
+          mute_state = MUTE_CLEARING;
+        changing = mute_state == MUTE_SETTING || mute_state == MUTE_CLEARING;
+      end
+    join
+    if (control_response_time < 0.0)
+      fail($sformatf("%s: no write response to CONTROL seen on ring_out", what));
+
+    // Strobes after the response that the monitor sampled while the
+    // master still waited for it
+    deadline = out_count;
+    while (deadline > opened && out_time[deadline - 1] > control_response_time)
+      deadline--;
+    if (changing) begin
+      for (int o = deadline; o < out_count; o++) begin
+        if (mute && out_word[o] !== 32'h0)
+          mute_mismatch(o, out_word[o], "after the response to MUTE set, expected 00000000");
+        else if (!mute && o < expected_count && out_word[o] !== expected_word[o])
+          mute_mismatch(o, out_word[o], $sformatf("after the response to MUTE cleared, expected %08h",
+                                                  expected_word[o]));
+      end
+    end
+    mute_state = mute ? MUTE_ON : MUTE_OFF;
+
+    // Delay, margin and arrival phases of a write that changed the output
+    if (mute_change >= 0 && opened > 0) begin
+      delay = mute_change - opened;
+      if (mute_changes == 0 || delay < mute_delay_min)
+        mute_delay_min = delay;
+      if (mute_changes == 0 || delay > mute_delay_max)
+        mute_delay_max = delay;
+      if (mute_changes == 0 || deadline - mute_change < mute_margin_min)
+        mute_margin_min = deadline - mute_change;
+      mute_positions[mute_change % 2] = 1;
+      mute_strobe_phases[mute][(arrival_cycle - out_cycle[opened - 1]) % 4] = 1;
+      mute_frame_phases[mute][(arrival_cycle - anchor_cycle) % 8] = 1;
+      mute_changes++;
+    end
+  endtask
+
+  // ring_clk edges fall at 12 phases of a 96 ns frame, one per ring cycle
+  task automatic wait_ring_phase(input int phase);
+    do
+      @(posedge ring_clk);
+    while (u_master.ring_cycle % 12 != phase);
+  endtask
+
+  // Registers on the bank's gated clock, written again with the case's own
+  // values, so that the stream does not change
+  task automatic rewrite_bank(input logic [31:0] control_value, input string what);
+    logic [11:0] words [4];
+
+    words = '{NCO_FREQ0, NCO_FREQ0 + 12'd1, S1_THRESHOLD, S2_THRESHOLD};
+    for (int w = 0; w < 4; w++) begin
+      write_ok(words[w], setup_value(words[w]));
+      read_expect(CONTROL, control_value, $sformatf("%s, CONTROL after %03h is written", what, words[w]));
+    end
+  endtask
+
+  // Table accesses while muted. The case's pulse words all have bit 6 at 0,
+  // so only the sine table gives a word with it set. Table B never becomes
+  // active in the case, and the word written there is restored only to
+  // leave the table as found.
+  task automatic muted_table_access();
+    logic [11:0] bases [3];
+    int          sizes [3];
+    logic [11:0] word;
+    logic [11:0] shadow_word;
+    logic [31:0] stored;
+    logic [31:0] value;
+
+    bases = '{SINE_BASE, S1_TABLE_A, S2_TABLE_A};
+    sizes = '{512, 256, 256};
+    for (int t = 0; t < 3; t++) begin
+      word = case_table_word(bases[t], sizes[t], 0);
+      read_expect(word, setup_value(word), "table read while muted");
+    end
+    word = case_table_word(SINE_BASE, 512, 1);
+    read_expect(word, setup_value(word), "table read while muted");
+
+    // Refused writes
+    word = case_table_word(SINE_BASE, 512, 0);
+    write_expect(word, ~setup_value(word), WRITE_REFUSED, "sine table write with carriers on, muted");
+    word = case_table_word(S1_TABLE_A, 256, 0);
+    write_expect(word, ~setup_value(word), WRITE_REFUSED, "active table write while muted");
+    read_expect(word, setup_value(word), "active table word after its refused write");
+
+    // Shadow table write
+    shadow_word = S1_TABLE_B + (word - S1_TABLE_A);
+    read_value(shadow_word, stored);
+    value = random32() & ~MUTE;
+    write_ok(shadow_word, value);
+    read_expect(shadow_word, value, "shadow table word written while muted");
+    write_ok(shadow_word, stored);
+  endtask
+
+  task automatic run_mute();
+    logic [31:0] enables;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] counts_before [4];
+    logic [31:0] counts_after [4];
+    logic [11:0] counters [4];
+    logic [11:0] words [3];
+    logic [31:0] masks [3];
+    logic [31:0] patterns [7];
+
+    mute_changes = 0;
+    mute_positions = 0;
+    mute_strobe_phases = '{0, 0};
+    mute_frame_phases = '{0, 0};
+
+    // Reset value and read-back. The stream stops first, so that loading
+    // the next case sends no beats.
+    begin_part("mute_registers");
+    stream_on = 0;
+    control_write(MUTE | 32'h33, "MUTE before both resets");
+    power_up();
+    read_expect(CONTROL, 0, "MUTE after both resets");
+    patterns = '{32'h0000_0040, 32'hFFFF_FFFF, 32'hFFFF_FFBF, 32'hFFFF_FF80, 32'h0000_00C0,
+                 32'hFFFF_FFC0, 32'h0000_0000};
+    for (int p = 0; p < 7; p++) begin
+      control_write(patterns[p], "CONTROL read-back");
+      read_expect(CONTROL, patterns[p] & 32'h7F, "CONTROL read-back, bits 31 to 7 read 0");
+    end
+
+    // Writes on the bank's gated clock, bit 6 set and clear, in both MUTE states
+    words = '{NCO_FREQ0, S1_THRESHOLD, S2_THRESHOLD};
+    masks = '{32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF};
+    for (int mute = 0; mute < 2; mute++) begin
+      value = (mute == 1) ? 32'h55 : 32'h2A;
+      control_write(value, "CONTROL ahead of bank writes");
+      for (int w = 0; w < 3; w++) begin
+        for (int bit6 = 0; bit6 < 2; bit6++) begin
+          data = random32();
+          data[6] = bit6[0];
+          write_ok(words[w], data);
+          read_expect(CONTROL, value, $sformatf("CONTROL after %03h = %08h", words[w], data));
+          read_expect(words[w], data & masks[w], "bank register written beside CONTROL");
+        end
+      end
+    end
+
+    // Workload case, muted from before the anchor until after the fill
+    begin_part("mute_stream");
+    control_write(0, "carriers off for the sine table");
+    load_case("workload");
+    setup_before(0);
+    enables = setup_value(CONTROL);
+    mute_write(enables, 1);
+    start_stream();
+    use_case_expect();
+    wait_outputs(BLOCK_FILL + 40);
+    mute_write(enables, 0);
+
+    // Episodes over the stream, each write at its own ring_clk phase
+    counters = '{S1_PEAKS, S1_DROPS, S2_PEAKS, S2_DROPS};
+    for (int i = 0; i < MUTE_EPISODES; i++) begin
+      wait_outputs(BLOCK_FILL + 80 + i * EPISODE_SPACING);
+      wait_ring_phase(i);
+      mute_write(enables, 1);
+      case (i)
+        2: rewrite_bank(enables | MUTE, "muted");
+        5: begin
+          ring_reset_at(0.0);
+          first_request(CONTROL, enables | MUTE, "ring_rst_n while muted");
+        end
+        7: begin
+          mute_write(enables, 1);
+          read_expect(STATUS, 32'h1, "STATUS while muted");
+          read_expect(S1_TABLE, 32'h0, "S1_TABLE while muted");
+          read_expect(S2_TABLE, 32'h0, "S2_TABLE while muted");
+          muted_table_access();
+        end
+        9: begin
+          // Counters from after the output is muted until before it is cleared
+          for (int c = 0; c < 4; c++)
+            read_value(counters[c], counts_before[c]);
+          wait_outputs(out_count + LONG_EPISODE);
+          for (int c = 0; c < 4; c++)
+            read_value(counters[c], counts_after[c]);
+          $display("mute: long episode counted stage 1 %0d peaks and %0d drops, stage 2 %0d and %0d",
+                   counts_after[0] - counts_before[0], counts_after[1] - counts_before[1],
+                   counts_after[2] - counts_before[2], counts_after[3] - counts_before[3]);
+          if (counts_after[0] == counts_before[0] && counts_after[2] == counts_before[2])
+            fail("no peak was given a pulse generator while the output was muted");
+        end
+        default: ;
+      endcase
+      wait_outputs(out_count + i);
+      wait_ring_phase((i * 7 + 3) % 12);
+      mute_write(enables, 0);
+      if (i == 3) begin
+        rewrite_bank(enables, "not muted");
+        mute_write(enables, 0);
+      end
+    end
+
+    // Datapath state as without the episodes
+    wait_outputs(expected_count);
+    wait_clk(1300);
+    if (mismatches > 0)
+      fail($sformatf("muted workload: %0d of %0d samples differ", mismatches, expected_count));
+    case_counts_check("counts after mute episodes");
+    read_expect(STATUS, 32'h1, "STATUS after mute episodes");
+
+    // Coverage of the writes that changed the output. The set ahead of the
+    // anchor shows on no strobe, and the repeated writes of episodes 3 and 7
+    // change nothing, so one write per episode edge and the first clear count.
+    $display("mute: %0d of %0d writes changed the output, %0d to %0d strobes after arrival",
+             mute_changes, 2 * MUTE_EPISODES + 1, mute_delay_min, mute_delay_max);
+    $display("mute: first change at least %0d strobes ahead of the first strobe after the response",
+             mute_margin_min);
+    $display("mute: set at strobe phases %04b and in frame cycles %08b, cleared at %04b and in %08b",
+             mute_strobe_phases[1], mute_frame_phases[1], mute_strobe_phases[0], mute_frame_phases[0]);
+    if (mute_changes != 2 * MUTE_EPISODES + 1)
+      fail($sformatf("%0d MUTE writes changed the output, expected %0d", mute_changes,
+                     2 * MUTE_EPISODES + 1));
+    for (int m = 0; m < 2; m++) begin
+      if (mute_strobe_phases[m] != 4'hF)
+        fail($sformatf("MUTE %s arrived only at strobe phases %04b", m == 1 ? "set" : "cleared",
+                       mute_strobe_phases[m]));
+      if (mute_frame_phases[m] != 8'hFF)
+        fail($sformatf("MUTE %s arrived only in frame cycles %08b", m == 1 ? "set" : "cleared",
+                       mute_frame_phases[m]));
+    end
+    if (mute_positions != 2'b11)
+      fail("the output changed on one sample of the frame only");
+
+    // rst_n while muted, then the case's registers again and a fresh anchor
+    begin_part("mute_reset");
+    mute_write(enables, 1);
+    wait_outputs(out_count + 8);
+    fork
+      clk_reset(0);
+      begin
+        @(negedge rst_n);
+        do begin
+          @(negedge clk);
+          if (!rst_n && (dac_valid !== 1'b0 || dac_data !== 32'h0))
+            fail($sformatf("dac_valid %b and dac_data %08h during rst_n", dac_valid, dac_data));
+        end while (!rst_n);
+      end
+    join
+    mute_state = MUTE_OFF;
+    wait_ring(12);
+    read_expect(CONTROL, 0, "MUTE after rst_n while muted");
+    setup_before(1);
+    start_stream();
+    use_case_expect();
+    expected_count = BLOCK_FILL + RESTART_SAMPLES;
+    wait_outputs(expected_count);
+    if (mismatches > 0)
+      fail($sformatf("stream after rst_n while muted: %0d of %0d samples differ", mismatches,
+                     expected_count));
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -2184,7 +2599,10 @@
       "saturation": run_model_case("saturation");
       "threshold":  run_model_case("threshold");
       "swap":       run_model_case("swap");
-      "enables":    run_model_case("enables");
+      "enables": begin
+        run_model_case("enables");
+        run_mute();
+      end
       "fill":       run_model_case("fill");
       "ring":       run_ring();
       "reset_clk":  run_reset_clk();
