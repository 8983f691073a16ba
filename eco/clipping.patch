diff --git a/model/ftm_model.py b/model/ftm_model.py
index 90bfb21..cd15666 100644
--- a/model/ftm_model.py
+++ b/model/ftm_model.py
@@ -296,14 +296,32 @@ FLAG_ABSENT = 1 << 5
 FLAG_FRAMING_ERROR = 1 << 6
 FLAG_TIMESTAMP_MISSING = 1 << 7
 FLAG_EARLIEST_CHAIN = 1 << 8
+FLAG_CLIPPED = 1 << 9
 
+FULL_SCALE = (-32768, 32767)
 
-def result_beats(frame, timestamp, chains, framing_error=False, timestamp_missing=False):
+
+def clipped_chains(words, two_chains):
+    """Full-scale parts among the beats a frame took, (chain 0, chain 1)."""
+    clipped = [False, False]
+    for word in words:
+        for part in range(4):
+            if signed(word >> (16 * part), 16) in FULL_SCALE:
+                clipped[part // 2] = True
+    if not two_chains:
+        clipped[1] = False
+    return tuple(clipped)
+
+
+def result_beats(frame, timestamp, chains, framing_error=False, timestamp_missing=False,
+                 clipped=(False, False)):
     """Three result beats from the per-chain outcomes.
 
     chains is a list of two entries, each None (chain not measured) or a dict
-    with "found" and "arrival".
+    with "found" and "arrival". clipped gives CLIPPED for each chain; a chain
+    that was not measured never carries it.
     """
+    clipped = [bool(flag) and chain is not None for flag, chain in zip(clipped, chains)]
     base = (frame & 3) << 2
     if framing_error:
         base |= FLAG_FRAMING_ERROR
@@ -314,9 +332,11 @@ def result_beats(frame, timestamp, chains, framing_error=False, timestamp_missin
 
     beats = []
     chain_flags = []
-    for chain in chains:
+    for chain, chain_clipped in zip(chains, clipped):
         flags = base
         time = timestamp
+        if chain_clipped:
+            flags |= FLAG_CLIPPED
         if chain is None:
             flags |= FLAG_ABSENT
         elif chain["found"] and not framing_error:
@@ -332,12 +352,14 @@ def result_beats(frame, timestamp, chains, framing_error=False, timestamp_missin
             earliest = index
     flags = base
     time = timestamp
+    if any(clipped):
+        flags |= FLAG_CLIPPED
     if earliest is not None:
         flags |= FLAG_FOUND
         if earliest == 1:
             flags |= FLAG_EARLIEST_CHAIN
         time = chain_flags[earliest][1]
-    beats.append(((flags | 0) << 48) | (time & mask))
+    beats.append((flags << 48) | (time & mask))
     for index, (flags, time) in enumerate(chain_flags):
         beats.append(((flags | (index + 1)) << 48) | time)
     return beats
@@ -357,4 +379,6 @@ def measure_frame(beats, config, frame, timestamp, timestamp_missing=False):
             part = (word >> (32 * chain)) & 0xFFFFFFFF
             tones.append((signed(part, 16), signed(part >> 16, 16)))
         chains.append(measure_chain(tones, config))
-    return result_beats(frame, timestamp, chains, timestamp_missing=timestamp_missing), chains
+    clipped = clipped_chains(beats, config["two_chains"])
+    return result_beats(frame, timestamp, chains, timestamp_missing=timestamp_missing,
+                        clipped=clipped), chains
diff --git a/model/generate_cases.py b/model/generate_cases.py
index dee69e0..e3ee536 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -47,6 +47,22 @@ def channel(paths, tones, amplitude, noise, seed):
     return result
 
 
+PARTS = {"i0": 0, "q0": 1, "i1": 2, "q1": 3}
+
+
+def with_parts(words, changes):
+    """A copy of words with parts replaced: changes is a list of (beat, part name, value)."""
+    words = list(words)
+    for beat, part, value in changes:
+        shift = 16 * PARTS[part]
+        words[beat] = (words[beat] & ~(0xFFFF << shift)) | ((value & 0xFFFF) << shift)
+    return words
+
+
+def all_parts(beats, value):
+    return [(beat, part, value) for beat in beats for part in PARTS]
+
+
 def beats_from_tones(chain0, chain1):
     words = []
     for (i0, q0), (i1, q1) in zip(chain0, chain1):
@@ -68,6 +84,8 @@ class Case:
         self.open_frame = None
         self.dropped = set()
         self.owed = []
+        self.ingress = None
+        self.finished = []
 
     def write_register(self, address, value):
         self.estimates.append((4, 0, (address << 16) | value))
@@ -106,6 +124,41 @@ class Case:
             if last and index == len(words) - 1:
                 flags |= 2
             self.estimates.append((1, flags, word))
+            self.take_beat(word, frame & 3, flags & 1, flags & 2)
+
+    def take_beat(self, word, number, first, last):
+        """The ingress's view of one accepted beat: which frame, if any, takes it."""
+        if first:
+            # The late phase of a frame has no rule for a new first beat
+            assert self.ingress is None or not self.ingress["late"], "est_first among a late frame's discards"
+            self.ingress = {
+                "number": number,
+                "config": dict(self.config),
+                "size": 1024 if self.config["two_segments"] else 512,
+                "words": [],
+                "late": False,
+            }
+
+        # Beats outside a frame count nowhere
+        frame = self.ingress
+        if frame is None:
+            return
+
+        if not frame["late"]:
+            frame["words"].append(word)
+        if last:
+            frame["error"] = frame["late"] or len(frame["words"]) < frame["size"]
+            frame["clipped"] = model.clipped_chains(frame["words"], frame["config"]["two_chains"])
+            self.finished.append(frame)
+            self.ingress = None
+        elif len(frame["words"]) == frame["size"]:
+            frame["late"] = True
+
+    def next_finished(self, frame, error):
+        assert self.finished, "no frame has ended"
+        taken = self.finished.pop(0)
+        assert taken["number"] == frame & 3 and taken["error"] == error, (frame, error, taken["number"], taken["error"])
+        return taken
 
     def send_timestamp(self, frame, value):
         self.timestamps.append(((frame & 3) << 2, value & MASK48))
@@ -116,17 +169,23 @@ class Case:
 
     def measured_frame(self, frame, words, timestamp_stream):
         """Expected beats of a well-formed frame, consuming the timestamp stream."""
+        taken = self.next_finished(frame, error=False)
+        assert taken["words"] == list(words)
         timestamp, missing = self.match_timestamp(frame, timestamp_stream)
-        beats, chains = model.measure_frame(words, self.config, frame, timestamp, missing)
+        beats, chains = model.measure_frame(words, taken["config"], frame, timestamp, missing)
         self.expect(beats)
         return chains
 
     def error_frame(self, frame, timestamp_stream):
+        taken = self.next_finished(frame, error=True)
         timestamp, missing = self.match_timestamp(frame, timestamp_stream)
         placeholder = {"found": False, "arrival": 0}
-        chains = [placeholder, placeholder if self.config["two_chains"] else None]
+        chains = [placeholder, placeholder if taken["config"]["two_chains"] else None]
         self.expect(model.result_beats(frame, timestamp, chains, framing_error=True,
-                                       timestamp_missing=missing))
+                                       timestamp_missing=missing, clipped=taken["clipped"]))
+
+    def expect_last_flags(self):
+        self.expect_register(REGISTER_LAST_FLAGS, self.results[-3][2] >> 48)
 
     def match_timestamp(self, frame, timestamp_stream):
         while True:
@@ -282,7 +341,7 @@ def config():
 
 def framing():
     case = Case("framing", "Beats before est_first, est_last early and late, est_first inside a frame, "
-                           "stale and missing timestamps")
+                           "stale and missing timestamps, and clipped estimates under each of these")
     words = ordinary_frame(400)
     stream = []
 
@@ -322,9 +381,122 @@ def framing():
     case.expect_register(REGISTER_FRAME_COUNT, 5)
     case.expect_register(REGISTER_LAST_FLAGS, case.results[-3][2] >> 48)
     case.expect_register(REGISTER_DISCARD_COUNT, 5)
+
+    clipping(case, stream, timestamp)
     return case
 
 
+def clipping(case, stream, timestamp):
+    """Frames whose CLIPPED depends on which beats the frame took, each followed by a read of LAST_FLAGS."""
+    plain = ordinary_frame(500)
+    other = ordinary_frame(501)
+    assert model.clipped_chains(plain, True) == (False, False)
+    assert model.clipped_chains(other, True) == (False, False)
+    serial = 2
+    stamps = iter(range(40_000_000, 90_000_000, 1_000_000))
+
+    def clipped_bits():
+        return tuple((case.results[index][2] >> 57) & 1 for index in (-3, -2, -1))
+
+    def finish(number, measured, words, clipped):
+        if measured:
+            case.measured_frame(number, words, stream)
+        else:
+            case.error_frame(number, stream)
+        assert clipped_bits() == clipped, (number, clipped_bits(), clipped)
+        case.expect_last_flags()
+
+    def next_number():
+        nonlocal serial
+        serial += 1
+        return (serial - 1) & 3
+
+    def frame(words, clipped, measured=False, stamped=True):
+        number = next_number()
+        if stamped:
+            timestamp(number, next(stamps))
+        case.send_beats(words, number)
+        finish(number, measured, words, clipped)
+
+    def cut_frame(words):
+        number = next_number()
+        timestamp(number, next(stamps))
+        case.send_beats(words, number, last=False)
+
+    # Each part at each full-scale value, alone in a 16-beat early frame
+    frame(with_parts(plain[:16], [(0, "i0", 32767)]), (1, 1, 0))
+    frame(with_parts(plain[:16], [(7, "i0", -32768)]), (1, 1, 0))
+    frame(with_parts(plain[:16], [(15, "q0", 32767)]), (1, 1, 0))
+    frame(with_parts(plain[:16], [(3, "q0", -32768)]), (1, 1, 0))
+    frame(with_parts(plain[:16], [(0, "i1", 32767)]), (1, 0, 1))
+    frame(with_parts(plain[:16], [(15, "i1", -32768)]), (1, 0, 1))
+    frame(with_parts(plain[:16], [(9, "q1", 32767)]), (1, 0, 1))
+    frame(with_parts(plain[:16], [(1, "q1", -32768)]), (1, 0, 1))
+    frame(with_parts(plain[:16], [(2, "i0", -32768), (12, "q1", 32767)]), (1, 1, 1))
+    frame(with_parts(plain[:1], [(0, "q0", -32768)]), (1, 1, 0))
+
+    # One step inside full scale, on every part of every beat
+    frame(with_parts(plain[:16], all_parts(range(0, 16, 2), -32767) + all_parts(range(1, 16, 2), 32766)),
+          (0, 0, 0))
+
+    # A clipped frame whose timestamp is lost, then a clean one with its own
+    following = (serial + 1) & 3
+    timestamp(following, next(stamps))
+    frame(with_parts(plain[:16], [(5, "i1", -32768)]), (1, 0, 1), stamped=False)
+    frame(plain[:16], (0, 0, 0), stamped=False)
+    assert (case.results[-1][2] >> 50) & 3 == following
+    assert (case.results[-6][2] >> 55) & 1 and not (case.results[-3][2] >> 55) & 1
+
+    # Full-scale beats outside a frame
+    case.send_beats(with_parts(plain[:4], all_parts(range(4), -32768)), 0, first=False, last=False)
+    frame(plain[:16], (0, 0, 0))
+
+    # A clipped frame cut by a clean one, and a clean frame cut by a clipped first beat
+    cut_frame(with_parts(plain[:20], all_parts((0, 19), 32767)))
+    frame(other[:16], (0, 0, 0))
+    cut_frame(plain[:20])
+    frame(with_parts(other[:16], [(0, "i1", 32767)]), (1, 0, 1))
+
+    # Late two-segment frames: beat 1023 counts, the discarded beats after it do not
+    frame(with_parts(plain + other[:6], [(1023, "i1", -32768)]), (1, 0, 1))
+    frame(with_parts(plain + other[:6], all_parts(range(1024, 1030), -32768)), (0, 0, 0))
+
+    # One segment: beat 511 counts, beat 512 and later are a late frame's discards
+    case.write_register(REGISTER_CONTROL, 0x2)
+    frame(with_parts(plain[:516], [(511, "q0", 32767)]), (1, 1, 0))
+    frame(with_parts(plain[:516], all_parts(range(512, 516), 32767)), (0, 0, 0))
+
+    # Measured: full scale on the last beat of a one-segment frame
+    frame(with_parts(plain[:512], [(511, "i0", 32767)]), (1, 1, 0), measured=True)
+
+    # Measured: on the first beat, on chain 1 at beat 700, and one step inside
+    case.write_register(REGISTER_CONTROL, 0x3)
+    frame(with_parts(plain, [(0, "q0", 32767)]), (1, 1, 0), measured=True)
+    spread = with_parts(other, [(700, "q1", -32768)])
+    frame(spread, (1, 0, 1), measured=True)
+    frame(with_parts(other, all_parts(range(0, 1024, 97), -32767) + all_parts(range(50, 1024, 89), 32766)),
+          (0, 0, 0), measured=True)
+
+    # Measured, cutting a clipped frame
+    cut_frame(with_parts(other[:300], all_parts(range(0, 300, 50), -32768)))
+    frame(plain, (0, 0, 0), measured=True)
+
+    # Measured, clipped on its last beat, with its timestamp lost
+    following = (serial + 1) & 3
+    timestamp(following, next(stamps))
+    frame(with_parts(plain, [(1023, "i0", -32768)]), (1, 1, 0), measured=True, stamped=False)
+    frame(other[:16], (0, 0, 0), stamped=False)
+    assert (case.results[-6][2] >> 55) & 1 and (case.results[-6][2] >> 52) & 1
+
+    # One chain: chain 1 never counts
+    case.write_register(REGISTER_CONTROL, 0x1)
+    frame(spread, (0, 0, 0), measured=True)
+    frame(with_parts(plain[:16], [(beat, "i1", 32767) for beat in range(16)] +
+                     [(beat, "q1", -32768) for beat in range(16)]), (0, 0, 0))
+    frame(with_parts(plain[:16], [(4, "i0", -32768), (4, "q1", 32767)]), (1, 1, 0))
+    case.write_register(REGISTER_CONTROL, 0x3)
+
+
 def main():
     os.makedirs(OUTPUT, exist_ok=True)
     for build in (workload, short, paths, config, framing):
diff --git a/rtl/estimate_ingress.sv b/rtl/estimate_ingress.sv
index 68cab46..eaf2c77 100644
--- a/rtl/estimate_ingress.sv
+++ b/rtl/estimate_ingress.sv
@@ -35,6 +35,7 @@ module estimate_ingress (
   output logic         frame_error,
   output logic [1:0]   frame_number,
   output logic         discard,
+  output logic [1:0]   frame_clipped,
 
   input  logic         timestamp_dropped,
   input  logic [1:0]   timestamp_frame,
@@ -166,6 +167,28 @@ module estimate_ingress (
     end
   end
 
+  // Clipped estimates
+  // A chain's bit is loaded by a first beat and set by each later beat that
+  // the frame takes in, so late beats and beats outside a frame never count.
+  logic [1:0] beat_clipped;
+
+  assign beat_clipped[0] = beat_data[15:0] == 16'h8000 || beat_data[15:0] == 16'h7FFF
+                        || beat_data[31:16] == 16'h8000 || beat_data[31:16] == 16'h7FFF;
+  assign beat_clipped[1] = beat_data[47:32] == 16'h8000 || beat_data[47:32] == 16'h7FFF
+                        || beat_data[63:48] == 16'h8000 || beat_data[63:48] == 16'h7FFF;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_clipped <= 2'b00;
+    end else if (beat_valid) begin
+      if (beat_first) begin
+        frame_clipped <= beat_clipped;
+      end else if (in_frame && !late) begin
+        frame_clipped <= frame_clipped | beat_clipped;
+      end
+    end
+  end
+
   // Numbers of dropped frames
   // A first beat clears its own number after it adds the number of the frame
   // it cuts. A frame cut by one with the same number is therefore not kept,
diff --git a/rtl/ftm_engine.sv b/rtl/ftm_engine.sv
index d5a1ae6..d4fbfda 100644
--- a/rtl/ftm_engine.sv
+++ b/rtl/ftm_engine.sv
@@ -184,6 +184,7 @@ module ftm_engine #(
   logic [7:0]  ingress_address;
   logic [127:0] ingress_data0;
   logic [127:0] ingress_data1;
+  logic [1:0]   frame_clipped;
 
   estimate_ingress u_estimate_ingress (
     .clk                (clk),
@@ -212,6 +213,7 @@ module ftm_engine #(
     .frame_error        (frame_error),
     .frame_number       (frame_number),
     .discard            (ingress_discard),
+    .frame_clipped      (frame_clipped),
     .timestamp_dropped  (timestamp_dropped),
     .timestamp_frame    (timestamp_frame),
     .dropped_frames     (dropped_frames),
@@ -420,6 +422,7 @@ module ftm_engine #(
     .frame_number      (frame_number),
     .framing_error     (framing_error),
     .two_chains        (two_chains),
+    .clipped           (frame_clipped),
     .found0            (found0),
     .found1            (found1),
     .position0         (position0),
diff --git a/rtl/result_formatter.sv b/rtl/result_formatter.sv
index 8786e2c..8ca93da 100644
--- a/rtl/result_formatter.sv
+++ b/rtl/result_formatter.sv
@@ -18,6 +18,7 @@ module result_formatter (
   input  logic [1:0]  frame_number,
   input  logic        framing_error,
   input  logic        two_chains,
+  input  logic [1:0]  clipped,
   input  logic        found0,
   input  logic        found1,
   input  logic [17:0] position0,
@@ -168,9 +169,13 @@ module result_formatter (
   logic [15:0] flags [3];
   logic [47:0] times [3];
 
-  assign flags[0] = {7'd0, earliest_second, timestamp_missing, framing_error, 1'b0, |found, frame_number, 2'd0};
-  assign flags[1] = {7'd0, 1'b0, timestamp_missing, framing_error, 1'b0, found[0], frame_number, 2'd1};
-  assign flags[2] = {7'd0, 1'b0, timestamp_missing, framing_error, ~two_chains, found[1], frame_number, 2'd2};
+  logic [1:0] chain_clipped;
+
+  assign chain_clipped = {clipped[1] & two_chains, clipped[0]};
+
+  assign flags[0] = {6'd0, |chain_clipped, earliest_second, timestamp_missing, framing_error, 1'b0, |found, frame_number, 2'd0};
+  assign flags[1] = {6'd0, chain_clipped[0], 1'b0, timestamp_missing, framing_error, 1'b0, found[0], frame_number, 2'd1};
+  assign flags[2] = {6'd0, chain_clipped[1], 1'b0, timestamp_missing, framing_error, ~two_chains, found[1], frame_number, 2'd2};
   assign times[0] = earliest_second ? beat_time[1] : beat_time[0];
   assign times[1] = beat_time[0];
   assign times[2] = beat_time[1];
diff --git a/tb/ftm_engine_tb.sv b/tb/ftm_engine_tb.sv
index c7e7ff1..1256ca8 100644
--- a/tb/ftm_engine_tb.sv
+++ b/tb/ftm_engine_tb.sv
@@ -177,6 +177,30 @@ module ftm_engine_tb;
     @(posedge clk);
   endtask
 
+  // Clipped estimates
+  localparam int CLIPPED = 57;   // flag bit 9 in result_data
+
+  function automatic bit full_scale(logic [15:0] part);
+    return part == 16'h7FFF || part == 16'h8000;
+  endfunction
+
+  // Full-scale parts of one estimate beat, chain 1 in bit 1 whatever TWO_CHAINS is
+  function automatic logic [1:0] beat_clips(logic [71:0] record);
+    return {full_scale(record[63:48]) || full_scale(record[47:32]),
+            full_scale(record[31:16]) || full_scale(record[15:0])};
+  endfunction
+
+  // An estimate beat with every part at full scale
+  function automatic logic [71:0] clipped_beat(logic [71:0] record);
+    record[63:0] = {16'h8000, 16'h7FFF, 16'h7FFF, 16'h8000};
+    return record;
+  endfunction
+
+  // CLIPPED of result beat `index` for the chains' clips
+  function automatic bit clip_flag(logic [1:0] clips, int index);
+    return index == 0 ? |clips : clips[index - 1];
+  endfunction
+
   // Case file
   logic [71:0] case_mem [0:32767];
   int          est_list[$];
@@ -191,6 +215,11 @@ module ftm_engine_tb;
     int size = 1024;
     bit open = 1'b0;
     bit ended = 1'b0;
+    bit two_chains = 1'b1;
+    bit frame_two_chains = 1'b1;
+    int frame_size = 1024;
+    logic [1:0] clips = '0;
+    logic [1:0] frame_clips[$];
     logic [1:0] frames[$];
     logic [71:0] record;
 
@@ -213,15 +242,20 @@ module ftm_engine_tb;
             if (open) no_discards = 1'b0;
             open = 1'b1;
             beats = 0;
+            clips = '0;
+            frame_two_chains = two_chains;
+            frame_size = size;
           end else if (!open) begin
             no_discards = 1'b0;
           end
           beats++;
           if (open && beats > size) no_discards = 1'b0;
+          if (open && beats <= frame_size) clips |= beat_clips(record) & {frame_two_chains, 1'b1};
           if (open && record[65]) begin
             open = 1'b0;
             closed++;
             frames.push_back(record[67:66]);
+            frame_clips.push_back(clips);
           end
         end
         TIMESTAMP: ts_list.push_back(i);
@@ -229,7 +263,10 @@ module ftm_engine_tb;
         WRITE, CHECK: begin
           est_list.push_back(i);
           est_wait.push_back(3 * closed);
-          if (record[71:68] == WRITE && record[23:16] == CONTROL) size = record[0] ? 1024 : 512;
+          if (record[71:68] == WRITE && record[23:16] == CONTROL) begin
+            size = record[0] ? 1024 : 512;
+            two_chains = record[1];
+          end
         end
         CASE_END: ended = 1'b1;
         default: fail($sformatf("%s: entry %0d has the unknown type %0d (or the file ends without an end record)",
@@ -239,6 +276,11 @@ module ftm_engine_tb;
     if (!ended) fail($sformatf("%s: no end record", case_path));
     if (case_results.size() != 3 * closed)
       fail($sformatf("%s: %0d result beats for %0d frames", case_path, case_results.size(), closed));
+    // The case's CLIPPED against the beats each frame took
+    foreach (case_results[i])
+      if (case_results[i][CLIPPED] != clip_flag(frame_clips[i / 3], i % 3))
+        fail($sformatf("%s: result beat %0d has CLIPPED %b, but the beats its frame took give %b",
+                       case_path, i, case_results[i][CLIPPED], clip_flag(frame_clips[i / 3], i % 3)));
     if (ts_list.size() != frames.size()) no_discards = 1'b0;
     foreach (ts_list[k]) if (k < frames.size() && case_mem[ts_list[k]][67:66] != frames[k]) no_discards = 1'b0;
     $display("case %s: %0d estimate and register records, %0d timestamps, %0d result beats",
@@ -511,7 +553,8 @@ module ftm_engine_tb;
   endtask
 
   // Plays est_list[from:to-1]. Register records wait for the results of every frame before them.
-  task automatic drive_estimates(int from, int to, int result_base);
+  // With clip set every estimate part goes at full scale, for frames that never give a result.
+  task automatic drive_estimates(int from, int to, int result_base, bit clip = 1'b0);
     bit taken;
     logic [71:0] record;
 
@@ -519,6 +562,7 @@ module ftm_engine_tb;
     for (int p = from; p < to; p++) begin
       record = case_mem[est_list[p]];
       if (record[71:68] == ESTIMATE) begin
+        if (clip) record = clipped_beat(record);
         if (record[64]) begin
           while (est_hold) @(posedge clk);
         end
@@ -852,13 +896,15 @@ module ftm_engine_tb;
 
     load_case();
     need_one_measurement();
+    need_clean_case();
     stamp = case_mem[ts_list[0]];
     frame_size = est_list.size();
 
-    // reset in mid-frame with est_valid, ts_valid and result_ready high across the fall
-    $display("core reset in mid-frame");
+    // Reset in mid-frame with est_valid, ts_valid and result_ready high across the fall. The beats
+    // before the reset are at full scale, and the frame after it must not inherit their CLIPPED.
+    $display("core reset in mid-frame, full-scale beats before it");
     fork
-      drive_estimates(0, frame_size, 0);
+      drive_estimates(0, frame_size, 0, 1'b1);
       drive_timestamps(est_firsts);
     join_none
     wait (est_beats >= 300 && ts_taken == 1 && ts_driving == 0);
@@ -883,12 +929,12 @@ module ftm_engine_tb;
     wait_results(3);
     check_status(0);
 
-    // reset in mid-measurement with the timestamp slot full
-    $display("core reset in mid-measurement");
+    // reset in mid-measurement with the timestamp slot full, the cut frame at full scale
+    $display("core reset in mid-measurement of a full-scale frame");
     matched_before = beats_matched;
     expect_case_results();
     fork
-      drive_estimates(0, frame_size, 0);
+      drive_estimates(0, frame_size, 0, 1'b1);
       drive_timestamps(est_firsts);
     join
     repeat (3000) @(posedge clk);
@@ -1210,8 +1256,10 @@ module ftm_engine_tb;
     wait_ns(300.0);
     check_status(0);
 
-    // stray beats, a dropped frame and two stale timestamps: six discards
+    // stray beats, a dropped frame and two stale timestamps: six discards. The stray beats and the
+    // dropped frame are at full scale, and CLIPPED must stay with them.
     $display("measurement with discards");
+    need_clean_case();
     expect_case_results();
     first_base = est_firsts;
     fork
@@ -1224,10 +1272,10 @@ module ftm_engine_tb;
       begin
         bit taken;
         for (int i = 0; i < 3; i++) begin
-          stray = {ESTIMATE, frame, i == 1, 1'b0, $urandom, $urandom};
+          stray = clipped_beat({ESTIMATE, frame, i == 1, 1'b0, $urandom, $urandom});
           est_send(stray, taken);
         end
-        drive_estimates(0, 5, 0);
+        drive_estimates(0, 5, 0, 1'b1);
         drive_estimates(0, frame_size, 0);
       end
     join
@@ -1246,10 +1294,22 @@ module ftm_engine_tb;
     return renumbered(shifted_stamp(case_mem[ts_list[0]], shift), frame);
   endfunction
 
-  // Beats est_list[from:to-1] under another frame number
-  task automatic send_beats(int from, int to, logic [1:0] frame);
+  // Beats est_list[from:to-1] under another frame number, at full scale with clip
+  task automatic send_beats(int from, int to, logic [1:0] frame, bit clip = 1'b0);
     bit taken;
-    for (int p = from; p < to; p++) est_send(renumbered(case_mem[est_list[p]], frame), taken);
+    logic [71:0] record;
+    for (int p = from; p < to; p++) begin
+      record = renumbered(case_mem[est_list[p]], frame);
+      if (clip) record = clipped_beat(record);
+      est_send(record, taken);
+    end
+  endtask
+
+  // Runs that put full scale into the frames they cut need a case frame without it
+  task automatic need_clean_case();
+    foreach (case_results[i])
+      if (case_results[i][CLIPPED])
+        fail($sformatf("+test=%s needs a case whose frame has no full-scale part, so that a stale CLIPPED shows", test_name));
   endtask
 
   // With a missing timestamp every time is the arrival alone.
@@ -1266,9 +1326,9 @@ module ftm_engine_tb;
   endtask
 
   // The cases used here run with the reset configuration of two chains, so ABSENT stays 0.
-  task automatic expect_framing_error(logic [1:0] frame, logic [47:0] stamp);
+  task automatic expect_framing_error(logic [1:0] frame, logic [47:0] stamp, logic [1:0] clips);
     for (int i = 0; i < 3; i++)
-      expected_beats.push_back({i == 2, 9'd0, 1'b1, 2'b00, frame, 2'(i), stamp});
+      expected_beats.push_back({i == 2, 6'd0, clip_flag(clips, i), 2'd0, 1'b1, 2'b00, frame, 2'(i), stamp});
   endtask
 
   task automatic wait_results_within(int count, longint limit, string what);
@@ -1281,28 +1341,37 @@ module ftm_engine_tb;
     end
   endtask
 
-  // A frame of one beat, from idle or cutting an open frame, then a normal frame
-  task automatic one_beat_round(bit in_frame_cut, logic [1:0] frame, logic [47:0] shift);
+  // A frame of one beat, from idle or cutting an open frame. The cut frame is at full scale and must
+  // not pass CLIPPED on; the one beat from idle carries i1 at full scale.
+  task automatic one_beat_frame(bit in_frame_cut, logic [1:0] frame, logic [47:0] shift);
     logic [71:0] beat;
     logic [47:0] base = case_mem[ts_list[0]][47:0];
     int          matched_before = beats_matched;
     bit          taken;
 
+    beat = renumbered(case_mem[est_list[1]], frame + 2'd1);
+    beat[65:64] = 2'b11;
     if (in_frame_cut) begin
-      $display("one-beat frame %0d after 40 beats of frame %0d", frame + 2'd1, frame);
-      send_beats(0, 40, frame);
+      $display("one-beat frame %0d after 40 full-scale beats of frame %0d", frame + 2'd1, frame);
+      send_beats(0, 40, frame, 1'b1);
     end else begin
-      $display("one-beat frame %0d while waiting", frame + 2'd1);
+      $display("one-beat frame %0d while waiting, i1 at full scale", frame + 2'd1);
+      beat[47:32] = 16'h8000;
     end
-    beat = renumbered(case_mem[est_list[1]], frame + 2'd1);
-    beat[65:64] = 2'b11;
-    expect_framing_error(frame + 2'd1, base + shift);
+    expect_framing_error(frame + 2'd1, base + shift, beat_clips(beat));
     fork
       est_send(beat, taken);
       ts_send(stamp_for(frame + 2'd1, shift));
     join
     wait_results_within(matched_before + 3, 2_000, "one-beat frame");
+  endtask
 
+  // A one-beat frame, then a normal frame
+  task automatic one_beat_round(bit in_frame_cut, logic [1:0] frame, logic [47:0] shift);
+    logic [47:0] base = case_mem[ts_list[0]][47:0];
+    int          matched_before = beats_matched;
+
+    one_beat_frame(in_frame_cut, frame, shift);
     $display("normal frame %0d after the one-beat frame", frame + 2'd2);
     expect_measurement(frame + 2'd2, base + shift + 48'h1_0000, 1'b0);
     fork
@@ -1319,9 +1388,18 @@ module ftm_engine_tb;
     if (where != "idle" && where != "frame" && where != "both") fail($sformatf("unknown +where=%s", where));
     load_case();
     need_one_measurement();
+    need_clean_case();
     if (where != "frame") one_beat_round(1'b0, 2'd0, 48'h10_0000);
     if (where != "idle") one_beat_round(1'b1, 2'd3, 48'h20_0000);
     check_status(where == "idle" ? 0 : 1);
+
+    // The last result is one-beat frame 2 with i1 at full scale
+    one_beat_frame(1'b0, 2'd1, 48'h30_0000);
+    wait_ns(1000.0);
+    ring_lock();
+    // CLIPPED, FRAMING_ERROR, frame 2, index 0
+    ring_expect(LAST_FLAGS, {6'd0, 1'b1, 2'b00, 1'b1, 2'b00, 2'd2, 2'd0}, "LAST_FLAGS after a clipped one-beat frame");
+    ring_unlock();
   endtask
 
   // Frames 0 to 2 are cut by the next first beat and the timestamps of 0 to 3 come only once
@@ -1334,15 +1412,16 @@ module ftm_engine_tb;
 
     load_case();
     need_one_measurement();
+    need_clean_case();
     base = case_mem[ts_list[0]][47:0];
     size = est_list.size();
     first_base = est_firsts;
 
-    $display("frames 0 to 2 dropped, timestamps 0 to 3 sent during frame 3");
+    $display("frames 0 to 2 dropped at full scale, timestamps 0 to 3 sent during frame 3");
     expect_measurement(2'd3, base + shifts[3], 1'b0);
     fork
       begin
-        for (int f = 0; f < 3; f++) send_beats(0, 3 + f, 2'(f));
+        for (int f = 0; f < 3; f++) send_beats(0, 3 + f, 2'(f), 1'b1);
         send_beats(0, size, 2'd3);
       end
       begin
@@ -1459,33 +1538,41 @@ module ftm_engine_tb;
   // The frame length is taken by the ingress at the first beat on every design, so it tells which
   // copy a frame started under. A 512-beat frame under two segments ends early and its
   // FRAMING_ERROR result comes at once; under one segment it is measured, and the next reset cuts it.
-  task automatic probe_copy(int from, int to, int offset, output bit changed);
+  // Both copies have the same TWO_CHAINS. One beat of the frame carries a part that must not set
+  // CLIPPED: i1 at full scale with one chain, q0 one step inside full scale with two.
+  task automatic probe_copy(int from, int to, int offset, bit two_chains, output bit changed);
     logic [71:0] stamp = renumbered(case_mem[ts_list[0]], case_mem[est_list[from]][67:66]);
+    int          marked = (from + to) / 2;
     longint      anchor;
     int          matched_before;
 
     ring_lock();
-    set_register(CONTROL, 16'h0001);
+    set_register(CONTROL, {14'd0, two_chains, 1'b1});
     ring_unlock();
     wait_ns(300.0);
     restart_core(anchor);
     matched_before = beats_matched;
     for (int i = 0; i < 3; i++)
-      expected_beats.push_back({i == 2, 9'd0, 1'b1, i == 2, 1'b0, stamp[67:66], 2'(i), stamp[47:0]});
+      expected_beats.push_back({i == 2, 6'd0, 1'b0, 2'd0, 1'b1, i == 2 && !two_chains, 1'b0, stamp[67:66], 2'(i), stamp[47:0]});
     fork
       ts_send(stamp);
-      start_after_write(anchor, CONTROL, 16'h0000, case_mem[est_list[from]], offset);
+      start_after_write(anchor, CONTROL, {14'd0, two_chains, 1'b0}, case_mem[est_list[from]], offset);
     join
     for (int p = from + 1; p <= to; p++) begin
-      bit taken;
-      est_send(case_mem[est_list[p]], taken);
+      logic [71:0] record = case_mem[est_list[p]];
+      bit          taken;
+      if (p == marked) begin
+        if (two_chains) record[31:16] = 16'h7FFE;
+        else record[47:32] = 16'h7FFF;
+      end
+      est_send(record, taken);
     end
     repeat (300) @(posedge clk);
     if (beats_matched != matched_before && beats_matched != matched_before + 3)
       fail($sformatf("probe at %0d edges: %0d of 3 result beats", offset, beats_matched - matched_before));
     changed = beats_matched == matched_before;
     expected_beats.delete();
-    $display("probe at %0d edges after the anchor: %s copy", offset, changed ? "new" : "old");
+    $display("probe at %0d edges after the anchor, %0d chain(s): %s copy", offset, two_chains + 1, changed ? "new" : "old");
   endtask
 
   // Each write of the case that sits alone between two frames lands in the core copy right after
@@ -1525,27 +1612,31 @@ module ftm_engine_tb;
     while (frames < frame_first.size() && write_count[frames] == 1) frames++;
     if (frames < 2 || frame_last[0] - frame_first[0] != 511)
       fail($sformatf("+test=%s needs a 512-beat first frame and one write between it and the next", test_name));
+    for (int p = frame_first[0]; p <= frame_last[0]; p++)
+      if (beat_clips(case_mem[est_list[p]]) != 2'b00)
+        fail($sformatf("+test=%s needs a first frame without full-scale parts, as the probes expect CLIPPED 0", test_name));
 
     // Find the first offset whose frame starts under the written copy
     $display("finding the edge where a write reaches the core copy");
     latest_old = 1;
     earliest = CALIBRATION_LIMIT;
-    probe_copy(frame_first[0], frame_last[0], latest_old, changed);
+    // The first probe, which must see the old copy, has two chains
+    probe_copy(frame_first[0], frame_last[0], latest_old, 1'b1, changed);
     if (changed) fail("a frame starting right after the anchor used the copy of a write that was not yet sent");
-    probe_copy(frame_first[0], frame_last[0], earliest, changed);
+    probe_copy(frame_first[0], frame_last[0], earliest, 1'b0, changed);
     if (!changed) fail($sformatf("a frame starting %0d edges after a write still used the copy before it", earliest));
     while (earliest - latest_old > 1) begin
       int middle = (earliest + latest_old) / 2;
-      probe_copy(frame_first[0], frame_last[0], middle, changed);
+      probe_copy(frame_first[0], frame_last[0], middle, 1'b0, changed);
       if (changed) earliest = middle;
       else latest_old = middle;
     end
     $display("the write reaches the core copy at edge %0d after the anchor", earliest - 1);
 
     // The frames below are placed by this edge, so it must not move from one reset to the next.
-    probe_copy(frame_first[0], frame_last[0], earliest - 1, changed);
+    probe_copy(frame_first[0], frame_last[0], earliest - 1, 1'b0, changed);
     if (changed) fail("a second probe of the same offset saw the new copy, so the edge is not fixed after a core reset");
-    probe_copy(frame_first[0], frame_last[0], earliest, changed);
+    probe_copy(frame_first[0], frame_last[0], earliest, 1'b0, changed);
     if (!changed) fail("a second probe of the same offset saw the old copy, so the edge is not fixed after a core reset");
 
     for (int p = 0; p < frame_first[0]; p++) apply_write(case_mem[est_list[p]][23:16], case_mem[est_list[p]][15:0]);
diff --git a/tests/test_model.py b/tests/test_model.py
index 36b54c2..f02783c 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -121,6 +121,116 @@ def test_result_flags():
     assert beats[0] & ((1 << 48) - 1) == (1000 - 3125) & ((1 << 48) - 1)
 
 
+def test_clipped_parts():
+    for part, chain in generate_cases.PARTS.items():
+        for value in model.FULL_SCALE:
+            words = generate_cases.with_parts([0] * 4, [(2, part, value)])
+            want = (chain < 2, chain >= 2)
+            assert model.clipped_chains(words, True) == want, (part, value)
+            assert model.clipped_chains(words, False) == (chain < 2, False), (part, value)
+        for value in (-32767, 32766, -1, 0):
+            words = generate_cases.with_parts([0] * 4, [(2, part, value)])
+            assert model.clipped_chains(words, True) == (False, False), (part, value)
+
+
+def clipped_bits(beats):
+    return [(beat >> 57) & 1 for beat in beats]
+
+
+def test_clipped_flags():
+    found = {"found": True, "arrival": 64}
+    for clipped, want in (((True, False), [1, 1, 0]), ((False, True), [1, 0, 1]),
+                          ((True, True), [1, 1, 1]), ((False, False), [0, 0, 0])):
+        assert clipped_bits(model.result_beats(1, 0, [found, found], clipped=clipped)) == want, clipped
+        beats = model.result_beats(1, 0, [found, found], framing_error=True, timestamp_missing=True,
+                                   clipped=clipped)
+        assert clipped_bits(beats) == want, clipped
+        assert all((beat >> 54) & 1 and (beat >> 55) & 1 for beat in beats)
+    # A chain that was not measured carries no CLIPPED
+    assert clipped_bits(model.result_beats(1, 0, [found, None], clipped=(False, True))) == [0, 0, 0]
+    assert clipped_bits(model.result_beats(1, 0, [found, None], clipped=(True, True))) == [1, 1, 0]
+    # Only bit 9 moves
+    plain = model.result_beats(2, 1000, [found, found])
+    clipped = model.result_beats(2, 1000, [found, found], clipped=(True, True))
+    assert [a ^ b for a, b in zip(plain, clipped)] == [model.FLAG_CLIPPED << 48] * 3
+
+
+def test_clipped_example():
+    # Beat 700 with q1 at -32768, with two chains and with one
+    words = generate_cases.with_parts(generate_cases.ordinary_frame(200), [(700, "q1", -32768)])
+    beats, _ = model.measure_frame(words, model.DEFAULT_CONFIG, 0, 0)
+    assert clipped_bits(beats) == [1, 0, 1]
+    beats, _ = model.measure_frame(words, dict(model.DEFAULT_CONFIG, two_chains=0), 0, 0)
+    assert clipped_bits(beats) == [0, 0, 0]
+
+
+def ended(case, words, frame=0, first=True, last=True, control=None):
+    if control is not None:
+        case.write_register(generate_cases.REGISTER_CONTROL, control)
+    before = len(case.finished)
+    case.send_beats(words, frame, first=first, last=last)
+    return case.finished[before:]
+
+
+def test_clipped_beats_taken():
+    clip = generate_cases.with_parts
+    full = generate_cases.all_parts
+    case = generate_cases.Case("clipped", "")
+    zero = [0] * 1030
+
+    # First beat, an early last beat, and beat N - 1 of both lengths
+    for control, size in ((0x3, 1024), (0x2, 512)):
+        for beat, count in ((0, 16), (15, 16), (size - 1, size)):
+            (frame,) = ended(case, clip(zero[:count], [(beat, "i0", 32767)]), control=control)
+            assert frame["clipped"] == (True, False) and frame["error"] == (count < size), (control, beat)
+
+    # A late frame: beat N - 1 counts, the discards after it do not
+    for control, size in ((0x3, 1024), (0x2, 512)):
+        (frame,) = ended(case, clip(zero[:size + 4], [(size - 1, "q1", -32768)]), control=control)
+        assert frame["error"] and frame["clipped"] == (False, True)
+        (frame,) = ended(case, clip(zero[:size + 4], full(range(size, size + 4), -32768)))
+        assert frame["error"] and frame["clipped"] == (False, False)
+
+    # Beats outside a frame
+    case.write_register(generate_cases.REGISTER_CONTROL, 0x3)
+    assert ended(case, clip(zero[:4], full(range(4), 32767)), first=False, last=False) == []
+    (frame,) = ended(case, zero[:8])
+    assert frame["clipped"] == (False, False)
+
+    # A clipped frame cut by a clean one, and a clean one cut by a clipped first beat
+    assert ended(case, clip(zero[:20], full(range(20), 32767)), frame=1, last=False) == []
+    (frame,) = ended(case, zero[:8], frame=2)
+    assert frame["number"] == 2 and frame["clipped"] == (False, False)
+    ended(case, zero[:20], frame=3, last=False)
+    (frame,) = ended(case, clip(zero[:8], [(0, "i1", 32767)]), frame=0)
+    assert frame["clipped"] == (False, True)
+
+    # One beat, and one chain
+    (frame,) = ended(case, clip(zero[:1], [(0, "q0", -32768)]))
+    assert frame["error"] and frame["clipped"] == (True, False)
+    (frame,) = ended(case, clip(zero[:16], [(beat, "i1", 32767) for beat in range(16)]), control=0x1)
+    assert frame["clipped"] == (False, False)
+    (frame,) = ended(case, clip(zero[:16], full(range(16), -32768)), control=0x1)
+    assert frame["clipped"] == (True, False)
+
+    # One step inside full scale
+    (frame,) = ended(case, clip(zero[:16], full(range(8), -32767) + full(range(8, 16), 32766)), control=0x3)
+    assert frame["clipped"] == (False, False)
+
+
+def test_clipped_results():
+    # The expected beats of an early frame take CLIPPED from the beats the frame took
+    case = generate_cases.Case("clipped", "")
+    stream = [(0, 500), (1, 600)]
+    case.send_beats(generate_cases.with_parts([0] * 6, [(5, "i1", -32768)]), 0)
+    case.error_frame(0, stream)
+    case.send_beats([0] * 6, 1)
+    case.error_frame(1, stream)
+    assert clipped_bits(r[2] for r in case.results) == [1, 0, 1, 0, 0, 0]
+    case.expect_last_flags()
+    assert case.estimates[-1] == (5, 0, (generate_cases.REGISTER_LAST_FLAGS << 16) | 0x0044)
+
+
 def test_dropped_frames():
     case = generate_cases.Case("dropped", "")
     stream = [(frame, 100 + frame) for frame in range(4)]
