diff --git a/design.json b/design.json
index acf0a4d..b2e402b 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=registers +case=tests/cases/short.hex +seed=8",
       "+test=one_beat +case=tests/cases/short.hex +seed=9",
       "+test=dropped_timestamps +case=tests/cases/short.hex +seed=10",
-      "+test=timestamp_wait +case=tests/cases/short.hex +seed=11",
+      "+test=timestamp_wait +case=tests/cases/config.hex +seed=11",
       "+test=config_edge +case=tests/cases/config.hex +seed=12"
     ]
   },
diff --git a/model/generate_cases.py b/model/generate_cases.py
index e3ee536..89b0f83 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -103,17 +103,22 @@ class Case:
         self.estimates.append((5, 0, (address << 16) | value))
 
     def send_beats(self, words, frame, first=True, last=True):
-        # Dropped frames, as the engine keeps them. A number that a new frame
-        # takes out of the set still owes one discard, because the MAC hands
-        # over the dropped frame's timestamp before the new frame starts. A
-        # frame cut by one with the same number is not kept.
+        # Frames whose timestamp is discarded, as the engine keeps them. A
+        # number that a new frame takes out of the set still owes one discard,
+        # because the MAC hands over the old frame's timestamp before the new
+        # frame starts. A frame cut by one with the same number is not kept in
+        # the set, but owes its discard in the same way. The cases send a
+        # timestamp for every frame, dropped ones included.
         if first and words:
             number = frame & 3
             if number in self.dropped:
                 self.dropped.remove(number)
                 self.owed.append(number)
-            if self.open_frame is not None and self.open_frame != number:
-                self.dropped.add(self.open_frame)
+            if self.open_frame is not None:
+                if self.open_frame != number:
+                    self.dropped.add(self.open_frame)
+                else:
+                    self.owed.append(number)
             self.open_frame = number
         if last and words and self.open_frame is not None:
             self.open_frame = None
@@ -189,8 +194,10 @@ class Case:
 
     def match_timestamp(self, frame, timestamp_stream):
         while True:
-            # No timestamp left: the engine's wait runs out
+            # No timestamp left: the engine's wait runs out, and the frame's
+            # timestamp, should it still come, is discarded.
             if not timestamp_stream:
+                self.dropped.add(frame & 3)
                 return 0, True
             tag, value = timestamp_stream[0]
             if tag in self.owed:
@@ -201,13 +208,14 @@ class Case:
                 self.dropped.remove(tag)
                 timestamp_stream.pop(0)
                 continue
-            difference = (tag - frame) & 3
-            if difference == 0:
+            # A kept timestamp is this frame's or a later one's. Timestamps
+            # come in frame order, so no earlier frame's can follow it.
+            self.dropped.clear()
+            self.owed.clear()
+            if tag == frame & 3:
                 timestamp_stream.pop(0)
                 return value, False
-            if difference == 1:
-                return 0, True
-            timestamp_stream.pop(0)
+            return 0, True
 
     def write(self):
         lines = []
diff --git a/rtl/estimate_ingress.sv b/rtl/estimate_ingress.sv
index eaf2c77..48c475b 100644
--- a/rtl/estimate_ingress.sv
+++ b/rtl/estimate_ingress.sv
@@ -39,6 +39,9 @@ module estimate_ingress (
 
   input  logic         timestamp_dropped,
   input  logic [1:0]   timestamp_frame,
+  input  logic         timestamp_kept,
+  input  logic         timestamp_expired,
+  output logic         frame_recut,
   output logic [3:0]   dropped_frames,
 
   output logic         ing_enable,
@@ -132,17 +135,20 @@ module estimate_ingress (
       frame_start <= 1'b0;
       frame_end <= 1'b0;
       frame_error <= 1'b0;
+      frame_recut <= 1'b0;
       discard <= 1'b0;
       ing_enable <= 1'b0;
     end else begin
       frame_start <= 1'b0;
       frame_end <= 1'b0;
       frame_error <= 1'b0;
+      frame_recut <= 1'b0;
       discard <= 1'b0;
       ing_enable <= 1'b0;
       if (beat_valid) begin
         if (beat_first) begin
           discard <= in_frame;
+          frame_recut <= in_frame && beat_frame == frame_number;
           frame_start <= 1'b1;
           frame_end <= beat_last;
           frame_error <= beat_last;
@@ -189,17 +195,30 @@ module estimate_ingress (
     end
   end
 
-  // Numbers of dropped frames
-  // A first beat clears its own number after it adds the number of the frame
-  // it cuts. A frame cut by one with the same number is therefore not kept,
-  // because its timestamp can't be told from the new frame's.
+  // Numbers of frames whose timestamp is discarded
+  // A frame that ends without its timestamp, because a first beat with another
+  // number cuts it or because its measurement waited in vain, puts its number
+  // in the set, since that timestamp may still come. The number leaves the set
+  // when a timestamp with it is discarded, when a first beat with it is
+  // accepted (the MAC hands the old frame's timestamp over before that), and
+  // when the slot holds a timestamp that is kept: timestamps come in frame
+  // order, so once a later frame's timestamp is in the slot no earlier one can
+  // follow. A first beat clears its own number after it adds the number of the
+  // frame it cuts, and a frame cut by one with the same number is handled by
+  // frame_recut instead, because the new frame's timestamp carries that number.
   always_ff @(posedge clk) begin
     if (rst) begin
       dropped_frames <= '0;
     end else begin
+      if (timestamp_kept) begin
+        dropped_frames <= '0;
+      end
       if (timestamp_dropped) begin
         dropped_frames[timestamp_frame] <= 1'b0;
       end
+      if (timestamp_expired) begin
+        dropped_frames[frame_number] <= 1'b1;
+      end
       if (beat_valid && beat_first) begin
         if (in_frame) begin
           dropped_frames[frame_number] <= 1'b1;
diff --git a/rtl/ftm_engine.sv b/rtl/ftm_engine.sv
index d4fbfda..2ae065c 100644
--- a/rtl/ftm_engine.sv
+++ b/rtl/ftm_engine.sv
@@ -179,6 +179,9 @@ module ftm_engine #(
   logic [3:0]  dropped_frames;
   logic        timestamp_dropped;
   logic [1:0]  timestamp_frame;
+  logic        timestamp_kept;
+  logic        timestamp_expired;
+  logic        frame_recut;
   logic        ingress_enable;
   logic        ingress_write;
   logic [7:0]  ingress_address;
@@ -216,6 +219,9 @@ module ftm_engine #(
     .frame_clipped      (frame_clipped),
     .timestamp_dropped  (timestamp_dropped),
     .timestamp_frame    (timestamp_frame),
+    .timestamp_kept     (timestamp_kept),
+    .timestamp_expired  (timestamp_expired),
+    .frame_recut        (frame_recut),
     .dropped_frames     (dropped_frames),
     .ing_enable         (ingress_enable),
     .ing_write          (ingress_write),
@@ -434,8 +440,11 @@ module ftm_engine #(
     .result_data       (result_data),
     .result_last       (result_last),
     .dropped_frames    (dropped_frames),
+    .frame_recut       (frame_recut),
     .timestamp_dropped (timestamp_dropped),
     .timestamp_frame   (timestamp_frame),
+    .timestamp_kept    (timestamp_kept),
+    .timestamp_expired (timestamp_expired),
     .done              (result_done),
     .last_flags        (result_last_flags),
     .discard           (result_discard)
diff --git a/rtl/result_formatter.sv b/rtl/result_formatter.sv
index 8ca93da..f1a8fe6 100644
--- a/rtl/result_formatter.sv
+++ b/rtl/result_formatter.sv
@@ -32,8 +32,11 @@ module result_formatter (
   output logic        result_last,
 
   input  logic [3:0]  dropped_frames,
+  input  logic        frame_recut,
   output logic        timestamp_dropped,
   output logic [1:0]  timestamp_frame,
+  output logic        timestamp_kept,
+  output logic        timestamp_expired,
 
   output logic        done,
   output logic [15:0] last_flags,
@@ -69,19 +72,30 @@ module result_formatter (
   assign slot_load = ts_valid & ts_ready;
   assign frame_offset = slot_frame - frame_number;
 
-  // A timestamp of a dropped frame leaves the slot at once, with or without a
-  // measurement, and only other timestamps are matched.
-  assign timestamp_dropped = slot_full & dropped_frames[slot_frame];
+  // A timestamp of a frame in the dropped set leaves the slot at once, with or
+  // without a measurement, and so does one with the number of a frame that a
+  // first beat with the same number has just cut (frame_recut), since the MAC
+  // hands the cut frame's timestamp over before the new frame starts. Only
+  // the other timestamps are kept and matched, and they belong to the frame
+  // being measured or to a later one.
+  assign timestamp_dropped = slot_full & (dropped_frames[slot_frame] | (frame_recut & slot_frame == frame_number));
   assign timestamp_frame = slot_frame;
   assign slot_match = slot_full & ~timestamp_dropped;
+  assign timestamp_kept = slot_match;
 
   // Match outcomes
   logic [WAIT_BITS-1:0] wait_count;
   logic        timestamp_found;
   logic        timestamp_lost;
+  logic        wait_over;
 
+  // A kept timestamp with another number is a later frame's, so this frame's
+  // can no longer come. A wait that runs out with none kept puts the frame's
+  // number in the dropped set, since its timestamp may still come.
+  assign wait_over = wait_count == WAIT_BITS'(TIMESTAMP_WAIT - 1);
   assign timestamp_found = slot_match && frame_offset == 2'd0;
-  assign timestamp_lost = (slot_match && frame_offset == 2'd1) || wait_count == WAIT_BITS'(TIMESTAMP_WAIT - 1);
+  assign timestamp_lost = (slot_match && frame_offset != 2'd0) || wait_over;
+  assign timestamp_expired = state == MATCH && !slot_match && wait_over;
 
   clock_gate u_slot_gate (
     .clk         (clk),
@@ -258,14 +272,10 @@ module result_formatter (
           state <= MATCH;
         end
 
-        // Same frame: use and empty. Next frame or wait over: missing, keep.
-        // Older: discard.
+        // Own frame: use and empty. Later frame or wait over: missing, keep.
         MATCH: begin
           if (timestamp_found) begin
             slot_full <= 1'b0;
-          end else if (slot_match && frame_offset[1]) begin
-            slot_full <= 1'b0;
-            discard <= 1'b1;
           end
           if (timestamp_found || timestamp_lost) begin
             state <= SUM_LOW;
diff --git a/tb/ftm_engine_tb.sv b/tb/ftm_engine_tb.sv
index 1256ca8..a294604 100644
--- a/tb/ftm_engine_tb.sv
+++ b/tb/ftm_engine_tb.sv
@@ -312,6 +312,7 @@ module ftm_engine_tb;
   longint      last_beat_cycle = 0;
   longint      result_cycle = 0;
   int          ts_taken = 0;
+  longint      stamp_cycle = 0;
   int          stamps_in_result = 0;
 
   logic [64:0] expected_beats[$];
@@ -386,6 +387,7 @@ module ftm_engine_tb;
     if (ts_valid && ts_ready) begin
       last_activity = cycle;
       ts_taken++;
+      stamp_cycle = cycle;
       if (est_blocked) stamps_in_result++;
     end
 
@@ -1256,31 +1258,33 @@ module ftm_engine_tb;
     wait_ns(300.0);
     check_status(0);
 
-    // stray beats, a dropped frame and two stale timestamps: six discards. The stray beats and the
-    // dropped frame are at full scale, and CLIPPED must stay with them.
+    // The seven discards are three stray beats, the next two frames, each cut by the first beat of
+    // the frame after it, and the timestamps of those two frames. The stray beats and the dropped
+    // frames are at full scale, and CLIPPED must stay with them.
     $display("measurement with discards");
     need_clean_case();
-    expect_case_results();
+    expect_measurement(frame + 2'd3, stamp[47:0], 1'b0);
     first_base = est_firsts;
     fork
       begin
-        ts_send({TIMESTAMP, frame + 2'd2, 2'b00, 16'd0, 48'h0000_1234_5678});
-        ts_send({TIMESTAMP, frame + 2'd3, 2'b00, 16'd0, 48'h0000_9ABC_DEF0});
-        while (est_firsts < first_base + 2) @(posedge clk);
-        ts_send(stamp);
+        ts_send({TIMESTAMP, frame + 2'd1, 2'b00, 16'd0, 48'h0000_1234_5678});
+        ts_send({TIMESTAMP, frame + 2'd2, 2'b00, 16'd0, 48'h0000_9ABC_DEF0});
+        while (est_firsts < first_base + 3) @(posedge clk);
+        ts_send(renumbered(stamp, frame + 2'd3));
       end
       begin
         bit taken;
         for (int i = 0; i < 3; i++) begin
-          stray = clipped_beat({ESTIMATE, frame, i == 1, 1'b0, $urandom, $urandom});
+          stray = clipped_beat({ESTIMATE, frame + 2'd1, i == 1, 1'b0, $urandom, $urandom});
           est_send(stray, taken);
         end
-        drive_estimates(0, 5, 0, 1'b1);
-        drive_estimates(0, frame_size, 0);
+        send_beats(0, 5, frame + 2'd1, 1'b1);
+        send_beats(0, 5, frame + 2'd2, 1'b1);
+        send_beats(0, frame_size, frame + 2'd3);
       end
     join
     wait_results(6);
-    check_status(6);
+    check_status(7);
   endtask
 
   // Frames built from the case's one measurement
@@ -1457,7 +1461,9 @@ module ftm_engine_tb;
     longint      missing_latency, normal_latency;
 
     load_case();
+    keep_frame_under(16'h0000);
     need_one_measurement();
+    apply_write(CONTROL, 16'h0000);
     stamp = case_mem[ts_list[0]];
     frame = stamp[67:66];
     size = est_list.size();
@@ -1491,6 +1497,341 @@ module ftm_engine_tb;
     check_status(1);
   endtask
 
+  // A timestamp record with a value of its own
+  function automatic logic [71:0] timestamp_record(logic [1:0] frame, logic [47:0] value);
+    return {TIMESTAMP, frame, 2'b00, 16'd0, value};
+  endfunction
+
+  // A result whose slot was settled when its arrivals were ready leaves as fast as one whose
+  // timestamp was waiting there.
+  task automatic check_latency(longint reference, string what);
+    longint latency = result_cycle - last_beat_cycle;
+
+    if (latency < reference - STAMP_MARGIN || latency > reference + STAMP_MARGIN)
+      fail($sformatf("%s: result %0d cycles after the last beat, expected %0d +- %0d as for a frame whose timestamp waits in the slot",
+                     what, latency, reference, STAMP_MARGIN));
+  endtask
+
+  // Cuts the case down to its frame that starts under CONTROL = control, with that frame's
+  // timestamp and result, so that the one-measurement helpers play it. The test writes CONTROL.
+  task automatic keep_frame_under(logic [15:0] control);
+    logic [15:0] current = 16'h0003;
+    logic [71:0] record;
+    int          first = -1;
+    int          last = -1;
+    int          index = -1;
+    int          ended = 0;
+    int          beats[$];
+    int          stamp;
+    logic [64:0] results[$];
+
+    if (!no_discards) fail($sformatf("+test=%s needs a case of clean frames, one timestamp each", test_name));
+    foreach (est_list[p]) begin
+      record = case_mem[est_list[p]];
+      if (record[71:68] == WRITE && record[23:16] == CONTROL) current = record[15:0];
+      if (record[71:68] == ESTIMATE) begin
+        if (record[64] && first < 0 && current == control) begin
+          first = p;
+          index = ended;
+        end
+        if (record[65]) begin
+          if (first >= 0 && last < 0) last = p;
+          ended++;
+        end
+      end
+    end
+    if (first < 0 || last < 0) fail($sformatf("+test=%s needs a case frame under CONTROL = %h", test_name, control));
+    if (last - first + 1 != (control[0] ? 1024 : 512))
+      fail($sformatf("+test=%s: the case frame under CONTROL = %h has %0d beats", test_name, control, last - first + 1));
+
+    for (int p = first; p <= last; p++) beats.push_back(est_list[p]);
+    stamp = ts_list[index];
+    for (int i = 0; i < 3; i++) results.push_back(case_results[3 * index + i]);
+    est_list = beats;
+    est_wait.delete();
+    foreach (beats[p]) est_wait.push_back(0);
+    ts_list.delete();
+    ts_list.push_back(stamp);
+    case_results = results;
+    $display("case frame %0d, %0d beats, played under CONTROL = %h", index, beats.size(), control);
+  endtask
+
+  // Frame 1 is cut without a timestamp, so its number leaves the discard set once frame 2's
+  // timestamp is kept, and the next frame 1 keeps the timestamp sent ahead of its first beat.
+  task automatic test_unstamped_cut(int discard_base);
+    int     size, first_base;
+    int     results_before = beats_matched;
+    longint reference;
+
+    load_case();
+    keep_frame_under(16'h0000);
+    need_one_measurement();
+    need_clean_case();
+    apply_write(CONTROL, 16'h0000);
+    size = est_list.size();
+    first_base = est_firsts;
+    idle_limit = STAMP_LIMIT + 60_000;
+
+    $display("frame 0 with timestamp 9 taken before its beats");
+    expect_measurement(2'd0, 48'd9, 1'b0);
+    ts_send(timestamp_record(2'd0, 48'd9));
+    send_beats(0, size, 2'd0);
+    wait_results_within(results_before + 3, 40_000, "frame 0");
+    reference = result_cycle - last_beat_cycle;
+
+    $display("frame 1 cut after 40 full-scale beats by frame 2, timestamp 2 taken during frame 2");
+    expect_measurement(2'd2, 48'd200, 1'b0);
+    fork
+      begin
+        send_beats(0, 40, 2'd1, 1'b1);
+        send_beats(0, size, 2'd2);
+      end
+      begin
+        while (est_firsts < first_base + 3) @(posedge clk);
+        repeat (100) @(posedge clk);
+        ts_send(timestamp_record(2'd2, 48'd200));
+      end
+    join
+    wait_results_within(results_before + 6, 40_000, "frame 2 after cutting frame 1");
+
+    $display("frames 3 and 0, each with its timestamp taken before its beats");
+    expect_measurement(2'd3, 48'd300, 1'b0);
+    ts_send(timestamp_record(2'd3, 48'd300));
+    send_beats(0, size, 2'd3);
+    wait_results_within(results_before + 9, 40_000, "frame 3");
+    expect_measurement(2'd0, 48'd400, 1'b0);
+    ts_send(timestamp_record(2'd0, 48'd400));
+    send_beats(0, size, 2'd0);
+    wait_results_within(results_before + 12, 40_000, "frame 0 after frame 3");
+
+    // The first beat is accepted at the 300th edge after the one that takes the timestamp.
+    $display("timestamp 1 taken 300 cycles before the next frame 1");
+    expect_measurement(2'd1, 48'd500, 1'b0);
+    ts_send(timestamp_record(2'd1, 48'd500));
+    repeat (299) @(posedge clk);
+    send_beats(0, size, 2'd1);
+    wait_results_within(results_before + 15, STAMP_LIMIT + 45_000, "frame 1 with its timestamp sent ahead");
+    check_latency(reference, "frame 1 with its timestamp sent ahead");
+    check_status(discard_base + 1);
+  endtask
+
+  // Frame 1's timestamp comes after its wait has run out and must be discarded at once, and the
+  // timestamps of the cut frames 2 and 3 with them, so that frame 0 and the next frame 1 get their own.
+  task automatic test_late_timestamp(int discard_base);
+    int     size;
+    int     results_before = beats_matched;
+    longint reference, missing_latency;
+
+    load_case();
+    keep_frame_under(16'h0000);
+    need_one_measurement();
+    need_clean_case();
+    apply_write(CONTROL, 16'h0000);
+    size = est_list.size();
+    idle_limit = STAMP_LIMIT + 60_000;
+
+    $display("frame 0 with its timestamp taken before its beats");
+    expect_measurement(2'd0, 48'h100, 1'b0);
+    ts_send(timestamp_record(2'd0, 48'h100));
+    send_beats(0, size, 2'd0);
+    wait_results_within(results_before + 3, 40_000, "frame 0");
+    reference = result_cycle - last_beat_cycle;
+
+    $display("frame 1 without a timestamp");
+    expect_measurement(2'd1, '0, 1'b1);
+    send_beats(0, size, 2'd1);
+    wait_results_within(results_before + 6, STAMP_LIMIT + 45_000, "frame 1 whose timestamp never came");
+    missing_latency = result_cycle - last_beat_cycle;
+    if (missing_latency < reference + STAMP_LIMIT - STAMP_MARGIN ||
+        missing_latency > reference + STAMP_LIMIT + STAMP_MARGIN)
+      fail($sformatf("TIMESTAMP_MISSING result %0d cycles after the last beat, expected %0d +- %0d",
+                     missing_latency, reference + STAMP_LIMIT, STAMP_MARGIN));
+
+    // Frames 2 and 3 start 500 cycles after the late timestamp is taken, and their timestamps
+    // wait in the port from the next cycle on.
+    repeat (600) @(posedge clk);
+    $display("late timestamp of frame 1, then frames 2 and 3 cut, frame 0 and frame 1");
+    expect_measurement(2'd0, 48'h1_0000_0000, 1'b0);
+    ts_send(timestamp_record(2'd1, 48'h1_1111_1111));
+    fork
+      begin
+        repeat (499) @(posedge clk);
+        send_beats(0, 40, 2'd2, 1'b1);
+        send_beats(0, 40, 2'd3, 1'b1);
+        send_beats(0, size, 2'd0);
+        wait_results_within(results_before + 9, 40_000, "frame 0 after the cut frames");
+        expect_measurement(2'd1, 48'h3_3333_3333, 1'b0);
+        send_beats(0, size, 2'd1);
+      end
+      begin
+        ts_send(timestamp_record(2'd2, 48'h202));
+        ts_send(timestamp_record(2'd3, 48'h303));
+        ts_send(timestamp_record(2'd0, 48'h1_0000_0000));
+        ts_send(timestamp_record(2'd1, 48'h3_3333_3333));
+      end
+    join
+    wait_results_within(results_before + 12, 40_000, "frame 1 after frame 0");
+    check_status(discard_base + 5);
+  endtask
+
+  // Frame 3's timestamp is taken at the edge where its wait runs out, so it is used and frame 3 stays
+  // out of the discard set. Three cut frames without a timestamp follow, so the next frame 3 keeps
+  // the timestamp sent ahead of it only if the set really stayed clear of 3.
+  // R is the edge where frame 3's result would come with its timestamp waiting in the slot, as
+  // frame 2 shows. This design runs the wait out at R + 65,530: a timestamp taken there is still
+  // used, and one taken an edge later is missed.
+  localparam longint EXPIRY_EDGE = STAMP_LIMIT - 6;
+
+  task automatic test_stamp_at_expiry(int discard_base);
+    int     size;
+    int     results_before = beats_matched;
+    longint reference, ready_edge, expiry;
+
+    load_case();
+    keep_frame_under(16'h0000);
+    need_one_measurement();
+    need_clean_case();
+    apply_write(CONTROL, 16'h0000);
+    size = est_list.size();
+    idle_limit = STAMP_LIMIT + 60_000;
+
+    // Frame numbers follow on from the late timestamp run
+    $display("frame 2 with its timestamp taken before its beats");
+    expect_measurement(2'd2, 48'h200, 1'b0);
+    ts_send(timestamp_record(2'd2, 48'h200));
+    send_beats(0, size, 2'd2);
+    wait_results_within(results_before + 3, 40_000, "frame 2");
+    reference = result_cycle - last_beat_cycle;
+
+    // We step past each edge before reading the monitor, which runs in the same slot as the drivers.
+    $display("frame 3 without a timestamp, then its timestamp taken as the wait runs out");
+    expect_measurement(2'd3, 48'hA_AAAA_AAAA, 1'b0);
+    send_beats(0, size, 2'd3);
+    #(clk_period * 0.1);
+    ready_edge = last_beat_cycle + reference;
+    expiry = ready_edge + EXPIRY_EDGE;
+    while (cycle < expiry - 1) begin
+      @(posedge clk);
+      #(clk_period * 0.1);
+    end
+    ts_send(timestamp_record(2'd3, 48'hA_AAAA_AAAA));
+    #(clk_period * 0.1);
+    $display("timestamp 3 taken at edge R + %0d", stamp_cycle - ready_edge);
+    if (stamp_cycle != expiry)
+      fail($sformatf("timestamp 3 taken at edge R + %0d, not at R + %0d where the wait runs out",
+                     stamp_cycle - ready_edge, EXPIRY_EDGE));
+    wait_results_within(results_before + 6, 40_000, "frame 3 with its timestamp taken as the wait runs out");
+    if (result_cycle != stamp_cycle + 5)
+      fail($sformatf("frame 3 result at edge R + %0d, expected R + %0d, five after the timestamp",
+                     result_cycle - ready_edge, EXPIRY_EDGE + 5));
+
+    // Frame 0's first beat comes 180 edges after timestamp 3 is taken, so the next frame 3 starts
+    // 300 edges after it.
+    $display("frames 0 to 2 cut without timestamps, timestamp 3 taken 300 cycles before the next frame 3");
+    expect_measurement(2'd3, 48'h5_5555_5555, 1'b0);
+    ts_send(timestamp_record(2'd3, 48'h5_5555_5555));
+    repeat (179) @(posedge clk);
+    for (int f = 0; f < 3; f++) send_beats(0, 40, 2'(f), 1'b1);
+    send_beats(0, size, 2'd3);
+    wait_results_within(results_before + 9, STAMP_LIMIT + 45_000, "frame 3 with its timestamp sent ahead");
+    $display("timestamp 3 taken %0d cycles before the first beat of frame 3", frame_start - stamp_cycle);
+    check_latency(reference, "frame 3 with its timestamp sent ahead");
+    check_status(discard_base + 3);
+  endtask
+
+  // When a frame is cut by one with its own number, the timestamp already in the slot is the cut
+  // frame's and must be discarded, whether it came before or during its beats.
+  task automatic test_recut_timestamp(int discard_base);
+    logic [47:0] base;
+    int          results_before = beats_matched;
+    int          size, first_base;
+
+    load_case();
+    need_one_measurement();
+    need_clean_case();
+    base = case_mem[ts_list[0]][47:0];
+    size = est_list.size();
+    first_base = est_firsts;
+
+    $display("frame 1 cut by frame 1, the cut frame's timestamp taken during its beats");
+    expect_measurement(2'd1, base + 48'h0B00_0000, 1'b0);
+    fork
+      begin
+        send_beats(0, 20, 2'd1, 1'b1);
+        ts_send(stamp_for(2'd1, 48'h0A00_0000));
+        send_beats(20, 40, 2'd1, 1'b1);
+        send_beats(0, size, 2'd1);
+      end
+      begin
+        while (est_firsts < first_base + 2) @(posedge clk);
+        repeat (50) @(posedge clk);
+        ts_send(stamp_for(2'd1, 48'h0B00_0000));
+      end
+    join
+    wait_results_within(results_before + 3, 40_000, "frame 1 after cutting frame 1");
+    check_status(discard_base + 2);
+
+    $display("frame 2 cut by frame 2, the cut frame's timestamp taken before its beats, the new one's after them");
+    expect_measurement(2'd2, base + 48'h0D00_0000, 1'b0);
+    ts_send(stamp_for(2'd2, 48'h0C00_0000));
+    send_beats(0, 40, 2'd2, 1'b1);
+    send_beats(0, size, 2'd2);
+    ts_send(stamp_for(2'd2, 48'h0D00_0000));
+    wait_results_within(results_before + 6, 40_000, "frame 2 after cutting frame 2");
+    check_status(discard_base + 4);
+
+    // A later frame's timestamp in the slot is not the cut frame's, so it stays for its own frame
+    // and the frame that cuts goes out as missing without a wait.
+    $display("frame 3 cut by frame 3 with frame 0's timestamp in the slot, then frame 0");
+    ts_send(stamp_for(2'd0, 48'h0E00_0000));
+    expect_measurement(2'd3, '0, 1'b1);
+    send_beats(0, 40, 2'd3, 1'b1);
+    send_beats(0, size, 2'd3);
+    wait_results_within(results_before + 9, 40_000, "frame 3 with frame 0's timestamp in the slot");
+    expect_measurement(2'd0, base + 48'h0E00_0000, 1'b0);
+    send_beats(0, size, 2'd0);
+    wait_results_within(results_before + 12, 40_000, "frame 0 after cutting frame 3");
+    check_status(discard_base + 5);
+  endtask
+
+  // Frame 3's timestamp sits in the slot while frames 1 and 2, which have none, are measured.
+  task automatic test_stamp_ahead(int discard_base);
+    logic [47:0] base;
+    int          results_before = beats_matched;
+    int          size;
+    longint      reference;
+
+    load_case();
+    need_one_measurement();
+    base = case_mem[ts_list[0]][47:0];
+    size = est_list.size();
+
+    $display("frame 0 with its own timestamp");
+    expect_measurement(2'd0, base + 48'h0100_0000, 1'b0);
+    ts_send(stamp_for(2'd0, 48'h0100_0000));
+    send_beats(0, size, 2'd0);
+    wait_results_within(results_before + 3, 40_000, "frame 0");
+    reference = result_cycle - last_beat_cycle;
+
+    $display("timestamp of frame 3 taken, then frames 1 and 2 without one");
+    ts_send(stamp_for(2'd3, 48'h0300_0000));
+    for (int f = 1; f <= 2; f++) begin
+      string what = $sformatf("frame %0d with frame 3's timestamp in the slot", f);
+      expect_measurement(2'(f), '0, 1'b1);
+      send_beats(0, size, 2'(f));
+      wait_results_within(results_before + 3 * f + 3, reference + STAMP_MARGIN, what);
+      check_latency(reference, what);
+      if (ts_ready) fail($sformatf("%s: ts_ready high after the result, so the slot was emptied", what));
+    end
+
+    $display("frame 3 with its timestamp");
+    expect_measurement(2'd3, base + 48'h0300_0000, 1'b0);
+    send_beats(0, size, 2'd3);
+    wait_results_within(results_before + 12, reference + STAMP_MARGIN, "frame 3");
+    check_latency(reference, "frame 3");
+    check_status(discard_base);
+  endtask
+
   // The configuration copy changes at an edge that the ports do not show, so we find it. After a core
   // reset the crossing restarts, and est_ready rises at a fixed edge of its handshake. A write sent at
   // that edge therefore reaches the core copy a fixed number of edges later, every time.
@@ -1702,8 +2043,20 @@ module ftm_engine_tb;
       "ring_reset": test_ring_reset();
       "registers": test_registers();
       "one_beat": test_one_beat();
-      "dropped_timestamps": test_dropped_timestamps();
-      "timestamp_wait": test_timestamp_wait();
+      // The bench allows twelve runs, so the slot's later tests follow these two in the same run,
+      // each given the discards counted before it. Each starts with the slot empty and no number in
+      // the discard set, so its frame numbers start afresh.
+      "dropped_timestamps": begin
+        test_dropped_timestamps();
+        test_recut_timestamp(6);
+        test_stamp_ahead(11);
+      end
+      "timestamp_wait": begin
+        test_timestamp_wait();
+        test_unstamped_cut(1);
+        test_late_timestamp(2);
+        test_stamp_at_expiry(7);
+      end
       "config_edge": test_config_edge();
       default: fail($sformatf("unknown +test=%s", test_name));
     endcase
diff --git a/tests/test_model.py b/tests/test_model.py
index f02783c..2d07083 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -240,12 +240,14 @@ def test_dropped_frames():
     assert case.match_timestamp(3, stream) == (103, False)
     assert stream == [] and case.dropped == set()
 
-    # A frame cut by one with its own number is not kept
+    # A frame cut by one with its own number is not kept in the set, but its
+    # timestamp, handed over before the new frame starts, is discarded
     stream = [(2, 500), (2, 600)]
     case.send_beats([0] * 8, 2, last=False)
     case.send_beats([0] * 5, 2)
-    assert case.match_timestamp(2, stream) == (500, False)
     assert case.dropped == set()
+    assert case.match_timestamp(2, stream) == (600, False)
+    assert stream == []
 
     # A number that a new frame takes out of the set still discards the
     # dropped frame's timestamp
@@ -260,6 +262,57 @@ def test_timestamp_wait():
     case = generate_cases.Case("wait", "")
     case.send_beats([0] * 5, 0)
     assert case.match_timestamp(0, []) == (0, True)
+    # The frame's timestamp, if it comes after the wait, is discarded
+    assert case.dropped == {0}
+
+
+def test_timestamp_after_unstamped_cut():
+    # A cut frame that never gets a timestamp leaves the set once a later
+    # frame's timestamp is kept, so the next frame with its number keeps the
+    # timestamp sent ahead of its first beat.
+    case = generate_cases.Case("unstamped cut", "")
+    case.send_beats([0] * 5, 0)
+    assert case.match_timestamp(0, [(0, 9)]) == (9, False)
+    case.send_beats([0] * 3, 1, last=False)
+    case.send_beats([0] * 5, 2)
+    stream = [(2, 200), (3, 300), (0, 400), (1, 500)]
+    assert case.dropped == {1}
+    assert case.match_timestamp(2, stream) == (200, False)
+    assert case.dropped == set()
+    for frame, value in ((3, 300), (0, 400), (1, 500)):
+        case.send_beats([0] * 5, frame)
+        assert case.match_timestamp(frame, stream) == (value, False)
+
+
+def test_late_timestamp_after_cut_frames():
+    # A timestamp that comes after its frame's wait is discarded, even when
+    # cut frames come between it and the next frame with its number.
+    case = generate_cases.Case("late", "")
+    case.send_beats([0] * 5, 0)
+    assert case.match_timestamp(0, [(0, 0x100)]) == (0x100, False)
+    case.send_beats([0] * 5, 1)
+    assert case.match_timestamp(1, []) == (0, True)
+    stream = [(1, 0x111111111), (2, 0x202), (3, 0x303), (0, 0x100000000), (1, 0x333333333)]
+    case.send_beats([0] * 3, 2, last=False)
+    case.send_beats([0] * 3, 3, last=False)
+    case.send_beats([0] * 5, 0)
+    assert case.match_timestamp(0, stream) == (0x100000000, False)
+    case.send_beats([0] * 5, 1)
+    assert case.match_timestamp(1, stream) == (0x333333333, False)
+    assert stream == []
+
+
+def test_later_frames_timestamp():
+    # A kept timestamp two frames ahead means this frame's will not come: the
+    # measurement is sent as missing and the timestamp stays for its frame.
+    case = generate_cases.Case("ahead", "")
+    stream = [(2, 700)]
+    case.send_beats([0] * 5, 0)
+    assert case.match_timestamp(0, stream) == (0, True)
+    case.send_beats([0] * 5, 1)
+    assert case.match_timestamp(1, stream) == (0, True)
+    case.send_beats([0] * 5, 2)
+    assert case.match_timestamp(2, stream) == (700, False)
 
 
 def test_cases_current():
