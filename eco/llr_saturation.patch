Release 1.2: send an LLR of -32 as -31

--- a/model/check.py
+++ b/model/check.py
@@ -140,7 +140,7 @@
 
     # Pack LLRs into beats and words
     for mod16, count in ((True, 128), (False, 64)):
-        llrs = rng.integers(-32, 32, size=count * 8).tolist()
+        llrs = rng.integers(fde.LLR_MIN, 32, size=count * 8).tolist()
         beats = fde.llr_beats(llrs)
         expect_equal(len(beats), count, "LLR beats")
         expect_equal([last for _, last in beats], [0] * (count - 1) + [1], "LLR tlast")
@@ -148,7 +148,7 @@
         words = fde.llr_words(llrs)
         expect_equal(len(words), count // 4, "LLR words")
         expect_equal(words[0] & 0xFFFF_FFFF_FFFF_FFFF, beats[0][0], "beat 0 of word 0")
-    expect_equal(fde.llr_beats([-1, 1, -32, 31, 0, 0, 0, 0])[0][0], 0x1FE001FF, "LLR sign extension")
+    expect_equal(fde.llr_beats([-1, 1, -31, 31, 0, 0, 0, 0])[0][0], 0x1FE101FF, "LLR sign extension")
 
     # Place weights in their words and lanes
     weights = [(k, -k) for k in range(256)]
@@ -378,6 +378,31 @@
                    f"{name} {snr_db} dB threshold away from the decision boundary")
 
 
+def check_symmetric_range():
+
+    # Send -32 as -31 and pass every other value
+    lanes = fde.beats_to_llrs(fde.llr_beats(list(range(-32, 32))))
+    expect_equal(lanes.count(-32), 0, "lanes of -32 sent")
+    expect_equal(lanes, [-31] + list(range(-31, 32)), "LLR lanes of -32 to 31")
+    expect_equal(fde.llr_beats([-32] * 8)[0][0], 0xE1E1_E1E1_E1E1_E1E1, "beat of eight LLRs of -32")
+
+    # Keep the demapper's -32 in the LLR memory word
+    expect_equal(fde.llr_words([-32] * 32)[0] & 0xFF, 0xE0, "LLR memory lane of -32")
+
+    # Saturate a link with the largest scale and compare the sent LLRs with the demapper's
+    link = scenario.make_link(3, True, 25)
+    weight_set = fde.compute_set(link.bins, link.sigma2, (1 << fde.SCALE_BITS) - 1)
+    for mod16, name in ((True, "16-QAM"), (False, "QPSK")):
+        demapped = fde.block_llrs(link.samples[0], weight_set, mod16)
+        sent = fde.beats_to_llrs(fde.process_block(link.samples[0], weight_set, mod16))
+        clamped = demapped.count(-32)
+        expect(clamped > 0, f"{name} block at the largest scale has no LLR of -32 to clamp")
+        expect_equal(sent.count(-32), 0, f"{name} LLRs of -32 sent")
+        expect_equal(sent, [max(llr, fde.LLR_MIN) for llr in demapped], f"{name} sent LLRs")
+        say(f"  {name} at the largest scale: {clamped} demapper LLRs of -32 sent as -31, "
+            f"range {min(sent)} to {max(sent)}")
+
+
 def check_zero_weights():
     link = scenario.make_link(3, True, 25)
     for mod16, count in ((True, 128), (False, 64)):
@@ -419,6 +444,7 @@
         ("conjugate twiddles in pass 1", "TWIDDLE_FACTORS", conjugated_pass(1), check_fft),
         ("LLR sign flipped", "llr_value",
          lambda v: -fde.saturate(fde.round_shift(v, fde.LLR_SHIFT), fde.LLR_BITS), check_high_snr),
+        ("LLR of -32 sent unchanged", "symmetric_llr", lambda llr: llr, check_symmetric_range),
     )
     for text, name, value, check in mutations:
         with broken(name, value):
@@ -441,6 +467,7 @@
     ("weight unit", check_weight_unit),
     ("equalized link at high SNR", check_high_snr),
     ("operating point at 20 and 25 dB", check_operating_point),
+    ("symmetric LLR range", check_symmetric_range),
     ("blocks without weights", check_zero_weights),
     ("self-test with broken model parts", check_self_test),
 )
--- a/model/fde_model.py
+++ b/model/fde_model.py
@@ -25,6 +25,7 @@
 SCALE_BITS = 12
 THRESHOLD_MAX = 65535
 LLR_BITS = 6
+LLR_MIN = -31
 LLR_LANES = 32
 BEAT_LANES = 8
 CHANNEL_BEATS = 128
@@ -466,6 +467,11 @@
     return words
 
 
+def symmetric_llr(llr):
+    """The output stage sends -32 as -31, so that the decoder can negate every LLR."""
+    return max(llr, LLR_MIN)
+
+
 def llr_beats(llrs):
     """64-bit (tdata, tlast) beats of eight LLRs, tlast on the block's last beat."""
     count = len(llrs) // BEAT_LANES
@@ -473,7 +479,7 @@
     for beat in range(count):
         tdata = 0
         for lane, llr in enumerate(llrs[BEAT_LANES * beat:BEAT_LANES * (beat + 1)]):
-            tdata |= to_field(llr, 8) << (8 * lane)
+            tdata |= to_field(symmetric_llr(llr), 8) << (8 * lane)
         beats.append((tdata, int(beat == count - 1)))
     return beats
 
--- a/rtl/fde_llr_out.sv
+++ b/rtl/fde_llr_out.sv
@@ -48,6 +48,8 @@
   logic              spare_last;
 
   logic              beat_clk;
+  logic [63:0]       beat_data;
+  logic [63:0]       beat_symmetric;
   logic              advance;
   logic              sink_ready;
   logic              last_offered;
@@ -175,8 +177,21 @@
     .gated_clk  (beat_clk)
   );
 
+  assign beat_data = spare_valid ? spare_data : send_data;
+
+  // Send an LLR of -32 as -31
+  // The decoder negates LLRs, and -32 has no positive counterpart. Only bit 0
+  // changes, and only bits 5:0 are read, because bits 7:6 copy bit 5.
+  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
+    logic [7:0] value;
+
+    assign value = beat_data[8 * lane +: 8];
+    assign beat_symmetric[8 * lane + 7 -: 7] = value[7:1];
+    assign beat_symmetric[8 * lane] = value[0] | (value[5] & ~(value[4] | value[3] | value[2] | value[1]));
+  end
+
   always_ff @(posedge beat_clk) begin
-    llr_tdata <= spare_valid ? spare_data : send_data;
+    llr_tdata <= beat_symmetric;
   end
 
   always_ff @(posedge beat_clk) begin
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -144,13 +144,13 @@
 
   task automatic load_vectors();
     shape_mem = '{default: '0};
-    $readmemh("tests/cases/link/shape.hex", shape_mem);
+    $readmemh("build/eco/src/tests/cases/link/shape.hex", shape_mem);
     if (shape_mem[0] != POOL_BLOCKS || shape_mem[1] != POOL_SETS || shape_mem[2] != SHAPE_MAGIC)
       fail("tests/cases/link does not hold the expected pool (run tests/gen_cases.py)");
-    $readmemh("tests/cases/link/samples.hex", sample_mem);
-    $readmemh("tests/cases/link/sets.hex", set_mem);
-    $readmemh("tests/cases/link/llr_qam16.hex", qam16_mem);
-    $readmemh("tests/cases/link/llr_qpsk.hex", qpsk_mem);
+    $readmemh("build/eco/src/tests/cases/link/samples.hex", sample_mem);
+    $readmemh("build/eco/src/tests/cases/link/sets.hex", set_mem);
+    $readmemh("build/eco/src/tests/cases/link/llr_qam16.hex", qam16_mem);
+    $readmemh("build/eco/src/tests/cases/link/llr_qpsk.hex", qpsk_mem);
   endtask
 
   function automatic string either(input bit condition, input string yes, input string no);
