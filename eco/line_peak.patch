Line peak (release 1.3): the index of each line's highest-scoring pixel in
bits 31:16 of the line word, which release 1.2 and earlier send as zero. The
downstream compressor centres a region of interest on the strongest detection
of each line.

What it changes, applied with patch -p1 to a copy of the sources:
- rtl/result_packer.sv: a 32-bit peak score and a 16-bit peak index beside
  flagged_count. A score word loads them when it is the line's first or its
  score is strictly greater (signed), so on equal scores the earlier pixel
  stands. They are cleared with flagged_count when the line word is sent and
  reset by rst_n. The line word takes the index in bits 31:16.
- model/saguenay_model.py gives the field; model/test_model.py tests it.
- model/gen_cases.py adds three lines to the partial scene (all scores
  negative with the maximum past pixel 0, two equal maxima, one pixel), and
  every scene's expected words are written again by it.
- tb/result_checker.sv follows the peak over the score words of each line and
  checks the field on every line word of every run; tb/saguenay_tb.sv requires
  of each run the line cases that its scene or traffic was written for.
Ports, registers, word order, stalls, reset and throughput are unchanged.

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-22 16:41:26.948657083 +0000
+++ b/model/gen_cases.py	2026-12-22 06:58:49.466850295 +0000
@@ -456,6 +456,23 @@
     scene.read(FOUND)
     scene.send(lines)
     scene.drain()
+
+    # LINE PEAKS
+    # Scores of exactly -1, 0 and 1 next to equal or greater ones also reach the
+    # low bits of the peak comparison.
+    model = scene.model
+    darker = [pack(shaded(rng, library, target, share)) for share in (300, 200, 250, 150)]
+    minus_one = pack(dim_pixel(model, -1))
+    plus_one = pack(dim_pixel(model, 1))
+    falling = [darker[0], minus_one, darker[1], minus_one, darker[2]]
+    rising = [darker[3], pack([0] * bands), plus_one, darker[0]]
+    single = [pack(blend(unpack(pixel()), target, 400))]
+    scores = [model.score(unpack(beats)) for beats in falling]
+    assert max(scores) == -1 and scores.index(-1) == 1 and scores.count(-1) == 2, scores
+    scores = [model.score(unpack(beats)) for beats in rising]
+    assert scores[0] < 0 and scores[1:3] == [0, 1] and scores[3] < 0, scores
+    scene.send([line_of(falling), line_of(rising), line_of(single)])
+    scene.drain()
     scene.finish(REFLECTORS_VALID)
     return scene
 
@@ -465,6 +482,34 @@
     return [data[start:start + width] for start in range(0, len(data) - width + 1, width)]
 
 
+def shaded(rng, library, target, share):
+    """A background pixel less a share (per mille) of the target, which scores below zero."""
+    background = mixture(rng, library, rng.randrange(850, 1000), 20)
+    return [max(0, value - sample * share // 1000) for value, sample in zip(background, target)]
+
+
+def dim_pixel(model, wanted):
+    """A pixel of two faint bands whose score is exactly the wanted value."""
+    bands = model.bands
+    slopes = []
+    for band in range(bands):
+        unit = [0] * bands
+        unit[band] = 64
+        slopes.append(model.score(unit) / 64)
+    for first in range(bands):
+        for second in range(first + 1, bands):
+            for a in range(1, 32):
+                for b in range(1, 32):
+                    if abs(slopes[first] * a + slopes[second] * b - wanted) > 4:
+                        continue
+                    samples = [0] * bands
+                    samples[first] = a
+                    samples[second] = b
+                    if model.score(samples) == wanted:
+                        return samples
+    raise AssertionError("no faint pixel scores %d" % wanted)
+
+
 def scene_reconfig():
     rng = random.Random(1010)
     bands = 64
diff -ruN a/model/saguenay_model.py b/model/saguenay_model.py
--- a/model/saguenay_model.py	2026-12-22 16:41:26.949000363 +0000
+++ b/model/saguenay_model.py	2026-12-22 06:58:46.195808436 +0000
@@ -151,8 +151,9 @@
     return (SCORE_WORD << 60) | (int(flagged) << 56) | (index << 32) | (score & 0xFFFFFFFF)
 
 
-def line_word(pixels, flagged, scored, partial):
-    return (LINE_WORD << 60) | (int(not scored) << 59) | (int(partial) << 58) | (pixels << 32) | flagged
+def line_word(pixels, flagged, scored, partial, peak=0):
+    return ((LINE_WORD << 60) | (int(not scored) << 59) | (int(partial) << 58) | (pixels << 32) | (peak << 16)
+            | flagged)
 
 
 def member_word(number, energy):
@@ -367,6 +368,7 @@
             self.line_scored = self.reflectors_valid
             self.line_pixels = 0
             self.line_flagged = 0
+            self.line_peak = None
             self.pixel_beats = []
         self.pixel_beats.append(data)
         if len(self.pixel_beats) == self.beats_per_pixel:
@@ -374,12 +376,15 @@
                 value = self.score(unpack(self.pixel_beats))
                 flagged = value > self.threshold
                 self.line_flagged += int(flagged)
+                if self.line_peak is None or value > self.line_peak[0]:
+                    self.line_peak = (value, self.line_pixels)
                 self.results.append((0, score_word(self.line_pixels, value, flagged)))
             self.line_pixels += 1
             self.pixel_beats = []
         if last:
             partial = len(self.pixel_beats) > 0
-            self.results.append((1, line_word(self.line_pixels, self.line_flagged, self.line_scored, partial)))
+            peak = 0 if self.line_peak is None else self.line_peak[1]
+            self.results.append((1, line_word(self.line_pixels, self.line_flagged, self.line_scored, partial, peak)))
             self.line_open = False
             self.pixel_beats = []
             if self.apply_pending:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 16:41:26.949128826 +0000
+++ b/model/test_model.py	2026-12-22 17:07:33.566579164 +0000
@@ -209,6 +209,25 @@
     assert [last for last, _ in block.results] == [0, 0, 1]
 
 
+def test_line_peak():
+    """The line word carries the pixel index of the line's highest score,
+    the earlier pixel on equal scores, and 0 for a line without scores."""
+    bands = 8
+    block = trained_block([[0] * bands], 1, [2] * bands, bands)
+    block.resync = False
+    block.ring_write(0x06, 1)
+    block.ring_write(0x07, 0)
+    assert block.control(1) == DONE
+    lines = [([[0] * bands, [1] * bands, [1] * bands, [0] * bands], 1),
+             ([[1] * bands, [0] * bands, [2] * bands], 2),
+             ([[3] * bands], 0),
+             ([], 0)]
+    for pixels, _ in lines:
+        live_line(block, pixels, tail=[] if pixels else [5])
+    peaks = [(word >> 16) & 0xFFFF for last, word in block.results if last]
+    assert peaks == [peak for _, peak in lines], peaks
+
+
 def test_first_line_after_reset_and_unscored_line():
     block = Saguenay()
     live_line(block, [[1] * 128])
diff -ruN a/rtl/result_packer.sv b/rtl/result_packer.sv
--- a/rtl/result_packer.sv	2026-12-22 16:41:26.947358712 +0000
+++ b/rtl/result_packer.sv	2026-12-22 06:57:29.718323965 +0000
@@ -124,6 +124,9 @@
   logic        in_member;        // between an endmember header and its last spectrum word
   logic [15:0] score_index;      // scores sent for the current line
   logic [15:0] flagged_count;
+  logic [31:0] peak_score;       // highest score sent for the current line
+  logic [15:0] peak_index;       // its score_index, earliest on equal scores
+  logic        peak_load;
   logic        stage_room;
   logic        record_present;
   logic        line_complete;
@@ -144,6 +147,7 @@
   assign score_present = (score_count != 3'd0);
   assign line_complete = record_present & (!record_scored[record_head] | (score_index == record_pixels[record_head]));
   assign score_flag = $signed(score_entry[score_head]) > $signed(threshold);
+  assign peak_load = (score_index == 16'd0) | ($signed(score_entry[score_head]) > $signed(peak_score));
 
   assign send_spectrum = spectrum_ready & spectrum_valid;
   assign send_line = !in_member & stage_room & line_complete;
@@ -155,7 +159,7 @@
   assign score_pop = send_score;
   assign record_pop = send_line;
 
-  assign line_word = {4'h2, !record_scored[record_head], record_partial[record_head], 10'd0, record_pixels[record_head], 16'd0, flagged_count};
+  assign line_word = {4'h2, !record_scored[record_head], record_partial[record_head], 10'd0, record_pixels[record_head], peak_index, flagged_count};
   assign score_word = {4'h1, 3'd0, score_flag, 8'd0, score_index, score_entry[score_head]};
   assign member_word = {4'h3, 4'd0, 3'd0, member_number, 4'd0, member_energy};
 
@@ -183,6 +187,8 @@
       in_member <= 1'b0;
       score_index <= '0;
       flagged_count <= '0;
+      peak_score <= '0;
+      peak_index <= '0;
     end else begin
       running <= 1'b1;
       if (send_member) begin
@@ -194,11 +200,17 @@
       if (send_line) begin
         score_index <= '0;
         flagged_count <= '0;
+        peak_score <= '0;
+        peak_index <= '0;
       end
       if (send_score) begin
         score_index <= score_index + 16'd1;
         flagged_count <= flagged_count + {15'd0, score_flag};
       end
+      if (send_score & peak_load) begin
+        peak_score <= score_entry[score_head];
+        peak_index <= score_index;
+      end
     end
   end
 
diff -ruN a/tb/result_checker.sv b/tb/result_checker.sv
--- a/tb/result_checker.sv	2026-12-22 16:41:26.949735557 +0000
+++ b/tb/result_checker.sv	2026-12-22 14:18:52.885180562 +0000
@@ -42,6 +42,38 @@
   int          free_member_words = 0;
   logic        free_scored [$];                  // line words in order: 1 if scored
 
+  // LINE PEAK
+  // Score words carry their index and score, so the checker follows the peak
+  // of each line on the stream and judges the peak field of every line word,
+  // free-running traffic included.
+  logic        block_open = 1'b0;                // a block has begun and its last word not moved
+  logic        member_block = 1'b0;
+  int          line_scores = 0;                  // score words of the open line
+  logic [31:0] stream_peak_score = '0;
+  logic [15:0] stream_peak_index = '0;
+  logic        peak_tied = 1'b0;                 // a later score equalled the peak
+  logic        all_negative = 1'b1;
+  logic        word_held = 1'b0;                 // the offered word has waited for result_ready
+  logic        line_seen = 1'b0;                 // a line word has moved since the last core reset
+  logic        member_after_line = 1'b0;
+  logic        previous_peaked = 1'b0;           // the last line word had a peak past pixel 0
+  logic        reset_in_peak = 1'b0;
+  logic [15:0] expected_peak;
+
+  // cases met, for the bench to require
+  int          peak_checks = 0;
+  int          negative_peak_lines = 0;
+  int          tied_peak_lines = 0;
+  int          single_pixel_lines = 0;
+  int          partial_peak_lines = 0;
+  int          unscored_lines = 0;
+  int          empty_lines = 0;                  // scored lines without a complete pixel
+  int          cleared_lines = 0;                // no score words, after a line with a peak
+  int          held_peak_lines = 0;
+  int          lines_after_member = 0;
+  int          resets_in_peak = 0;
+  int          lines_after_reset_in_peak = 0;
+
   initial begin
     result_ready = 1'b0;
   end
@@ -87,12 +119,88 @@
     end
   endtask
 
-  // A core reset loses every word that has not moved yet.
+  // A core reset loses every word that has not moved yet, and the line that
+  // was open with them.
   task automatic drop_pending();
     if (expected_count > received) begin
       $display("note: core reset drops %0d expected result words", expected_count - received);
     end
     expected_count = received;
+
+    reset_in_peak = line_scores > 0 && stream_peak_index != 16'd0;
+    if (reset_in_peak) begin
+      resets_in_peak++;
+    end
+    restart_line();
+    block_open = 1'b0;
+    member_block = 1'b0;
+    word_held = 1'b0;
+    line_seen = 1'b0;
+    member_after_line = 1'b0;
+    previous_peaked = 1'b0;
+  endtask
+
+  task automatic restart_line();
+    line_scores = 0;
+    stream_peak_score = '0;
+    stream_peak_index = '0;
+    peak_tied = 1'b0;
+    all_negative = 1'b1;
+  endtask
+
+  // The first score word of a line loads the peak and only a greater score
+  // replaces it. A line without score words gives 0.
+  task automatic follow_peak(input logic [63:0] data, input logic last);
+    if (!block_open) begin
+      member_block = (data[63:60] == 4'h3);
+      if (member_block) begin
+        member_after_line = line_seen;
+      end
+    end
+    block_open = !last;
+    if (member_block) begin
+      return;
+    end
+
+    if (data[63:60] == 4'h1) begin
+      if (line_scores == 0 || $signed(data[31:0]) > $signed(stream_peak_score)) begin
+        stream_peak_score = data[31:0];
+        stream_peak_index = data[47:32];
+        peak_tied = 1'b0;
+      end else if (data[31:0] == stream_peak_score) begin
+        peak_tied = 1'b1;
+      end
+      all_negative &= data[31];
+      line_scores++;
+    end
+
+    if (data[63:60] == 4'h2) begin
+      expected_peak = (line_scores > 0) ? stream_peak_index : 16'd0;
+      peak_checks++;
+      if (data[31:16] !== expected_peak) begin
+        fail($sformatf("line word %h has peak %0d, its %0d score words give %0d", data, data[31:16], line_scores,
+                       expected_peak));
+      end
+
+      if (line_scores > 0 && expected_peak != 16'd0) begin
+        negative_peak_lines += int'(all_negative);
+        partial_peak_lines += int'(data[58]);
+        held_peak_lines += int'(word_held);
+      end
+      tied_peak_lines += int'(line_scores > 0 && peak_tied);
+      single_pixel_lines += int'(!data[59] && data[47:32] == 16'd1);
+      unscored_lines += int'(data[59]);
+      empty_lines += int'(!data[59] && data[47:32] == 16'd0);
+      cleared_lines += int'(line_scores == 0 && previous_peaked);
+      lines_after_member += int'(line_scores > 0 && member_after_line);
+      lines_after_reset_in_peak += int'(reset_in_peak);
+
+      previous_peaked = (expected_peak != 16'd0);
+      reset_in_peak = 1'b0;
+      member_after_line = 1'b0;
+      line_seen = 1'b1;
+      restart_line();
+    end
   endtask
 
   // STREAM
@@ -102,6 +210,8 @@
     if (result_valid === 1'b1 && result_ready) begin
       got = {result_last, result_data};
       last_move_cycle = cycle;
+      follow_peak(result_data, result_last);
+      word_held = 1'b0;
       if (free_running) begin
         if (result_data[63:60] == 4'h2) begin
           free_line_words++;
@@ -122,6 +232,8 @@
         moved_time[received] = $realtime;
       end
       received++;
+    end else if (result_valid === 1'b1) begin
+      word_held = 1'b1;
     end
 
     if (hold) begin
diff -ruN a/tb/saguenay_tb.sv b/tb/saguenay_tb.sv
--- a/tb/saguenay_tb.sv	2026-12-22 16:41:26.950123670 +0000
+++ b/tb/saguenay_tb.sv	2026-12-22 14:18:52.886596546 +0000
@@ -565,6 +565,7 @@
     word[59] = 1'b1;
     word[58] = (beats % 32) != 0;
     word[47:32] = 16'(beats / 32);
+    word[31:16] = 16'h0000;
     word[15:0] = 16'h0000;
     mask = {65{1'b1}};
     u_checker.expect_word(word, mask);
@@ -1206,6 +1207,51 @@
              pixels, active_endmembers, training_cycles, estimate);
   endtask
 
+  // LINE PEAK CASES
+  // The checker judges the peak of every line word. Each run must also have
+  // met the cases that its scene or traffic was written for.
+  task automatic require_case(input string name, input int count);
+    if (count == 0) begin
+      fail($sformatf("no %s, so the line peak case was not exercised", name));
+    end
+  endtask
+
+  task automatic check_peak_cases();
+    $display("note: line peaks judged in %0d line words", u_checker.peak_checks);
+    $display("note: line peaks: all-negative %0d, tied %0d, one pixel %0d, partial %0d, unscored %0d, no complete pixel %0d, cleared %0d",
+             u_checker.negative_peak_lines, u_checker.tied_peak_lines, u_checker.single_pixel_lines,
+             u_checker.partial_peak_lines, u_checker.unscored_lines, u_checker.empty_lines,
+             u_checker.cleared_lines);
+    $display("note: line peaks: held %0d, after an endmember %0d, core reset in a peaked line %0d, after it %0d",
+             u_checker.held_peak_lines, u_checker.lines_after_member, u_checker.resets_in_peak,
+             u_checker.lines_after_reset_in_peak);
+    require_case("line word", u_checker.peak_checks);
+    case (test_name)
+      "partial": begin
+        require_case("all-negative line peaking past pixel 0", u_checker.negative_peak_lines);
+        require_case("line with two equal highest scores", u_checker.tied_peak_lines);
+        require_case("one-pixel line", u_checker.single_pixel_lines);
+        require_case("partial line peaking past pixel 0", u_checker.partial_peak_lines);
+        require_case("unscored line", u_checker.unscored_lines);
+        require_case("scored line without a complete pixel", u_checker.empty_lines);
+        require_case("line without score words after a peak past pixel 0", u_checker.cleared_lines);
+        require_case("scored line after an endmember block that followed a line", u_checker.lines_after_member);
+      end
+      "resets": begin
+        require_case("core reset in a line peaking past pixel 0", u_checker.resets_in_peak);
+        require_case("line after a core reset in a peaked line", u_checker.lines_after_reset_in_peak);
+      end
+      "stalls": begin
+        require_case("line word with a peak held back by result_ready", u_checker.held_peak_lines);
+      end
+      "k1", "reconfig": begin
+        require_case("scored line after an endmember block that followed a line", u_checker.lines_after_member);
+      end
+      default: begin
+      end
+    endcase
+  endtask
+
   // END OF RUN
   task automatic finish_run();
     if (total_errors() == 0 && errors == 0) begin
@@ -1216,6 +1262,9 @@
       fail($sformatf("%0d result words received, %0d expected", u_checker.received, u_checker.expected_count));
     end
     if (total_errors() == 0) begin
+      check_peak_cases();
+    end
+    if (total_errors() == 0) begin
       if (test_name == "workload") begin
         report_workload();
       end
diff -ruN a/tests/cases/bands124/expected.hex b/tests/cases/bands124/expected.hex
--- a/tests/cases/bands124/expected.hex	2026-12-22 16:41:26.950680564 +0000
+++ b/tests/cases/bands124/expected.hex	2026-12-22 06:59:39.125169543 +0000
@@ -516,11 +516,11 @@
 010000002fffd449a
 01100000302347169
 010000004fffd36a9
-12000000500000003
+12000000500030003
 01000000000006de9
 010000001fffe0e19
 010000002fffe58a9
 01100000300012774
 010000004fffce6e4
 010000005000073dc
-12000000600000001
+12000000600030001
diff -ruN a/tests/cases/bands_min/expected.hex b/tests/cases/bands_min/expected.hex
--- a/tests/cases/bands_min/expected.hex	2026-12-22 16:41:26.951471705 +0000
+++ b/tests/cases/bands_min/expected.hex	2026-12-22 06:59:39.127904955 +0000
@@ -12,7 +12,7 @@
 011000004002b89f6
 01000000500114336
 0100000060016db80
-12000000700000003
+12000000700020003
 011000000004a36b0
 0100000010016782a
 010000002000676eb
diff -ruN a/tests/cases/dark/expected.hex b/tests/cases/dark/expected.hex
--- a/tests/cases/dark/expected.hex	2026-12-22 16:41:26.952143253 +0000
+++ b/tests/cases/dark/expected.hex	2026-12-22 06:59:39.242827713 +0000
@@ -10,4 +10,4 @@
 011000002080eea82
 01000000306a02e72
 0100000040593bdf6
-12000000500000001
+12000000500020001
diff -ruN a/tests/cases/flat_first/expected.hex b/tests/cases/flat_first/expected.hex
--- a/tests/cases/flat_first/expected.hex	2026-12-22 16:41:26.952792516 +0000
+++ b/tests/cases/flat_first/expected.hex	2026-12-22 06:59:39.182851346 +0000
@@ -137,11 +137,11 @@
 01100000301169f43
 01100000400025b6a
 0100000050000066f
-12000000600000002
+12000000600030002
 01100000001d05142
 010000001000019e5
 010000002000000c0
 01100000303a08f07
 01000000400009d07
 0100000050000f361
-12000000600000002
+12000000600030002
diff -ruN a/tests/cases/k1/expected.hex b/tests/cases/k1/expected.hex
--- a/tests/cases/k1/expected.hex	2026-12-22 16:41:26.953529881 +0000
+++ b/tests/cases/k1/expected.hex	2026-12-22 06:59:39.237801059 +0000
@@ -22,7 +22,7 @@
 010000003007a0456
 01000000401082402
 01000000500c7af60
-12000000600000002
+12000000600020002
 030010089ed85f000
 0029c025e020601bb
 0040303aa03720311
@@ -46,4 +46,4 @@
 010000003007a0456
 01000000401082402
 01000000500c7af60
-12000000600000002
+12000000600020002
diff -ruN a/tests/cases/partial/expected.hex b/tests/cases/partial/expected.hex
--- a/tests/cases/partial/expected.hex	2026-12-22 16:41:26.954315553 +0000
+++ b/tests/cases/partial/expected.hex	2026-12-22 06:59:39.366801377 +0000
@@ -44,7 +44,7 @@
 010000000fffe3c3a
 011000001000022a7
 011000002ffffb8ed
-12400000300000002
+12400000300010002
 12400000000000000
 12400000000000000
 011000000ffff9d64
@@ -53,3 +53,16 @@
 010000003ffff7e3c
 010000004ffff8b48
 12000000500000001
+010000000ffba7cbb
+011000001ffffffff
+010000002ffd32b43
+011000003ffffffff
+010000004ffc78747
+12000000500010002
+010000000ffddb27c
+01100000100000000
+01100000200000001
+010000003ffba7cbb
+12000000400020002
+011000000005946e2
+12000000100000001
diff -ruN a/tests/cases/partial/lines.hex b/tests/cases/partial/lines.hex
--- a/tests/cases/partial/lines.hex	2026-12-22 16:41:26.954481007 +0000
+++ b/tests/cases/partial/lines.hex	2026-12-22 06:59:39.366676363 +0000
@@ -172,3 +172,83 @@
 0054e057805bf05d8
 006df064b05bb0529
 10913088f07f2076d
+00288027902740247
+002cc02d5029e0293
+002a202a602ca02ee
+00247025702620274
+002860251023b0209
+0032f030102d902a1
+004d1044903b60337
+006e7066005cd055d
+00000000000000004
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000003
+0037303a403b003cb
+00319033203450354
+00368033a03250300
+0041203f903bd038a
+0047a04540449042d
+004d404ac049e049a
+0066105f3056a04e1
+0087e07e0077606e9
+00000000000000004
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000003
+00354037403ac03c3
+0029102cd02e90310
+0034302f502c10276
+0047f043203ed038c
+00546051404e604ae
+0060705ed059f058b
+007be073c06d90642
+109d7093508c70854
+003b903c603eb03dd
+003b703b203a603c2
+003d203ce03b90392
+0042c03f903f103ef
+003f203f6042e042e
+003ab03be03bb03e0
+0056f04a90410037b
+007bb072a069905f0
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000090000
+00000000000000000
+00000000000000000
+00000000000000000
+0000000000000000e
+00000000000000000
+00288027902740247
+002cc02d5029e0293
+002a202a602ca02ee
+00247025702620274
+002860251023b0209
+0032f030102d902a1
+004d1044903b60337
+106e7066005cd055d
+004ef057b05fd0689
+002d4034f03d7045e
+00429038502de024c
+006bd061c057f04cb
+00706071d074c075d
+00689069806c506dc
+0060c0623063c0669
+1058705ad05c105e2
diff -ruN a/tests/cases/partial/script.hex b/tests/cases/partial/script.hex
--- a/tests/cases/partial/script.hex	2026-12-22 16:41:26.954569582 +0000
+++ b/tests/cases/partial/script.hex	2026-12-22 06:59:39.366327865 +0000
@@ -49,5 +49,7 @@
 05080004
 03000068
 04000000
+03000050
+04000000
 07020004
 00000000
diff -ruN a/tests/cases/partial/sizes.hex b/tests/cases/partial/sizes.hex
--- a/tests/cases/partial/sizes.hex	2026-12-22 16:41:26.954750145 +0000
+++ b/tests/cases/partial/sizes.hex	2026-12-22 06:59:39.366862119 +0000
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py; do not edit
-00000036
+00000043
 00000040
-000000ad
-00000034
+000000fd
+00000036
diff -ruN a/tests/cases/pivot_zero/expected.hex b/tests/cases/pivot_zero/expected.hex
--- a/tests/cases/pivot_zero/expected.hex	2026-12-22 16:41:26.954892897 +0000
+++ b/tests/cases/pivot_zero/expected.hex	2026-12-22 06:59:39.229687123 +0000
@@ -34,4 +34,4 @@
 01100000500cbb6c3
 010000006ffa3598c
 010000007ffb7a446
-12000000800000003
+12000000800050003
diff -ruN a/tests/cases/reconfig/expected.hex b/tests/cases/reconfig/expected.hex
--- a/tests/cases/reconfig/expected.hex	2026-12-22 16:41:26.955513552 +0000
+++ b/tests/cases/reconfig/expected.hex	2026-12-22 06:59:39.437678849 +0000
@@ -90,7 +90,7 @@
 010000003fffbf44e
 011000004006c33d8
 01000000500001040
-12000000600000002
+12000000600010002
 0300100deaf776000
 006cd06b6067e0653
 0078a075707440713
@@ -131,18 +131,18 @@
 010000003ffe1182e
 011000004002441f9
 010000005ffc30916
-12000000600000003
+12000000600010003
 011000000fffd15e5
 0110000010027c9be
 010000002ffe75cfb
 011000003ffff9c2c
 01100000400958f61
 011000005001ceb57
-12000000600000005
+12000000600040005
 010000000fffd15e5
 0110000010027c9be
 010000002ffe75cfb
 010000003ffff9c2c
 01100000400958f61
 010000005001ceb57
-12000000600000002
+12000000600040002
diff -ruN a/tests/cases/training/expected.hex b/tests/cases/training/expected.hex
--- a/tests/cases/training/expected.hex	2026-12-22 16:41:26.956203938 +0000
+++ b/tests/cases/training/expected.hex	2026-12-22 06:59:38.382252048 +0000
@@ -533,4 +533,4 @@
 0100000030004c006
 01100000404ee9065
 010000005ffffffff
-12000000600000002
+12000000600040002
diff -ruN a/tests/cases/workload/expected.hex b/tests/cases/workload/expected.hex
--- a/tests/cases/workload/expected.hex	2026-12-22 16:41:26.957005619 +0000
+++ b/tests/cases/workload/expected.hex	2026-12-22 06:59:37.611279003 +0000
@@ -543,7 +543,7 @@
 01000000d000175d0
 01100000e000408a3
 01100000f0302bc6d
-12000001000000005
+120000010000f0005
 0110000000003f673
 010000001fffedee9
 01100000202884e66
@@ -560,7 +560,7 @@
 01000000dffff1462
 01000000effffbd31
 01000000ffffe7219
-12000001000000009
+12000001000040009
 010000000fffe39be
 01100000100040563
 010000002fffc029c
@@ -577,7 +577,7 @@
 01000000dfffcdbc6
 01100000e01cb7927
 01000000ffffe3270
-12000001000000004
+12000001000040004
 0110000000302d514
 011000001032901ca
 010000002fffe142b
@@ -594,4 +594,4 @@
 01000000dfffd0559
 01100000e02290c1f
 01000000ffffdbdda
-12000001000000007
+120000010000a0007
