--- a/model/percale_model.py
+++ b/model/percale_model.py
@@ -31,6 +31,13 @@
 for _address in NCO_FREQ:
     RESET_VALUES[_address] = 0
 
+CONTROL_MUTE = 0x40
+
+# Read-back masks of the plain registers
+READ_MASKS = {CONTROL: 0x7F, THRESHOLD[1]: 0xFFFF, THRESHOLD[2]: 0xFFFF}
+for _address in NCO_FREQ:
+    READ_MASKS[_address] = 0xFFFFFFFF
+
 # ----------------------------------------------------------------------------
 # Timing, in clk cycles from the carrier 0 beat of frame 0
 # ----------------------------------------------------------------------------
@@ -172,6 +179,9 @@
         values = self.values[address]
         return values[-1] if values else RESET_VALUES[address]
 
+    def read_back(self, address, cycle):
+        return self.value_at(address, cycle) & READ_MASKS[address]
+
 
 def mapped(address):
     if address in (ID, STATUS, FRAMING_ERRORS, CONTROL) or address in NCO_FREQ:
@@ -459,17 +469,24 @@
     second = run_stage(2, first.output_i, first.output_q, first.first_index, timeline,
                        stage_writes[2], tables[2], loaded[2], generators, busy_cycles)
 
+    # The output register takes MUTE with each sample, one cycle ahead of its
+    # strobe. The datapath behind it runs on, so only the output is zeroed.
+    position = np.arange(second.output_i.size)
+    take_cycle = output_cycle(position) - DAC_CYCLES
+    muted = (timeline.value_at(CONTROL, take_cycle) & CONTROL_MUTE) != 0
+
     result = BlockResult()
     result.frames = frames
     result.composite_i = composite_i
     result.composite_q = composite_q
     result.mixed = mixed
     result.stages = {1: first, 2: second}
-    result.output_i = second.output_i
-    result.output_q = second.output_q
+    result.output_i = np.where(muted, 0, second.output_i)
+    result.output_q = np.where(muted, 0, second.output_q)
     result.output_first_index = second.first_index
     result.counts = (first.peak_count, first.drop_count, second.peak_count, second.drop_count, 0)
     result.writes = ordered
+    result.timeline = timeline
     result.state = {"sine": sine, "sine_loaded": sine_loaded, "pulse": tables, "pulse_loaded": loaded}
     return result
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -177,6 +177,8 @@
         if result.counts != reference.counts:
             problems.append(f"{label}: counts {result.counts} against {reference.counts}")
 
+    problems += mute_problems(case, generators, length, expect, reference)
+
     # Counts are final only if no peak is decided after the listed samples
     for stage in (1, 2):
         late = [p.index for p in reference.stages[stage].peaks if p.index > last_index]
@@ -200,6 +202,47 @@
     return reference, expect, problems
 
 
+def mute_problems(case, generators, length, expect, reference):
+    """The reference writes with MUTE set over the middle third of the output.
+
+    Every muted strobe must carry 0 and every other strobe the case's own
+    expectation, so that a mute test can reuse the case files unchanged.
+    """
+    first = model.BLOCK_FILL + (length - model.BLOCK_FILL) // 3
+    last = model.BLOCK_FILL + 2 * (length - model.BLOCK_FILL) // 3
+
+    # Each write falls halfway between the cycles that take two output samples
+    set_cycle = model.output_cycle(first) - 3
+    clear_cycle = model.output_cycle(last) - 3
+    control = reference.timeline.read_back(model.CONTROL, [set_cycle, clear_cycle])
+
+    # Case writes of CONTROL inside the window keep MUTE set
+    address = (model.RING_BLOCK << 12) | model.CONTROL
+    writes = []
+    for write in model_writes(case, "early", None):
+        inside = write.cycle is not None and set_cycle < write.cycle <= clear_cycle
+        if write.address == model.CONTROL and inside:
+            write = model.Write(write.cycle, address, write.data | model.CONTROL_MUTE)
+        writes.append(write)
+    writes.append(model.Write(set_cycle, address, int(control[0]) | model.CONTROL_MUTE))
+    writes.append(model.Write(clear_cycle, address, int(control[1])))
+    result = model.run(case.frames, writes, generators=generators, busy_cycles=BUSY_VARIANTS[0],
+                       hold=HOLD_FRAMES)
+
+    muted = np.zeros(length, dtype=bool)
+    muted[first:last] = True
+    output = model.pack(result.output_i[:length], result.output_q[:length])
+    problems = []
+    if output[muted].any():
+        problems.append(f"mute: output {first + np.flatnonzero(output[muted])[0]} is not 0 while muted")
+    if not np.array_equal(output[~muted], expect[~muted]):
+        position = np.flatnonzero((output != expect) & ~muted)[0]
+        problems.append(f"mute: output {position} differs from the unmuted case")
+    if result.counts != reference.counts:
+        problems.append(f"mute: counts {result.counts} against {reference.counts}")
+    return problems
+
+
 # ----------------------------------------------------------------------------
 # Cases
 # ----------------------------------------------------------------------------
