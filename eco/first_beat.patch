diff --git a/rtl/estimate_ingress.sv b/rtl/estimate_ingress.sv
index 48c475b..56df183 100644
--- a/rtl/estimate_ingress.sv
+++ b/rtl/estimate_ingress.sv
@@ -42,6 +42,9 @@ module estimate_ingress (
   input  logic         timestamp_kept,
   input  logic         timestamp_expired,
   output logic         frame_recut,
+  output logic         first_accepted,
+  output logic         frame_opening,
+  output logic [1:0]   opening_frame,
   output logic [3:0]   dropped_frames,
 
   output logic         ing_enable,
@@ -65,6 +68,7 @@ module estimate_ingress (
   assign est_ready = ready && !port_close;
   assign accept = est_valid && est_ready;
   assign closing = accept && est_last && (est_first || open_frame);
+  assign first_accepted = accept && est_first;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -104,6 +108,11 @@ module estimate_ingress (
     beat_frame <= est_frame;
   end
 
+  // The first beat taken at the last edge, which the timestamp slot checks
+  // against its number for one cycle, before the discard set changes.
+  assign frame_opening = beat_valid && beat_first;
+  assign opening_frame = beat_frame;
+
   // Frame configuration
   // It is loaded ahead of the framing, which is safe because the beat being
   // framed at this edge still sees the previous frame's length. The port stays
diff --git a/rtl/ftm_engine.sv b/rtl/ftm_engine.sv
index 2ae065c..c7571d8 100644
--- a/rtl/ftm_engine.sv
+++ b/rtl/ftm_engine.sv
@@ -182,6 +182,9 @@ module ftm_engine #(
   logic        timestamp_kept;
   logic        timestamp_expired;
   logic        frame_recut;
+  logic        first_accepted;
+  logic        frame_opening;
+  logic [1:0]  opening_frame;
   logic        ingress_enable;
   logic        ingress_write;
   logic [7:0]  ingress_address;
@@ -222,6 +225,9 @@ module ftm_engine #(
     .timestamp_kept     (timestamp_kept),
     .timestamp_expired  (timestamp_expired),
     .frame_recut        (frame_recut),
+    .first_accepted     (first_accepted),
+    .frame_opening      (frame_opening),
+    .opening_frame      (opening_frame),
     .dropped_frames     (dropped_frames),
     .ing_enable         (ingress_enable),
     .ing_write          (ingress_write),
@@ -441,6 +447,9 @@ module ftm_engine #(
     .result_last       (result_last),
     .dropped_frames    (dropped_frames),
     .frame_recut       (frame_recut),
+    .first_accepted    (first_accepted),
+    .frame_opening     (frame_opening),
+    .opening_frame     (opening_frame),
     .timestamp_dropped (timestamp_dropped),
     .timestamp_frame   (timestamp_frame),
     .timestamp_kept    (timestamp_kept),
diff --git a/rtl/result_formatter.sv b/rtl/result_formatter.sv
index f1a8fe6..048c4fd 100644
--- a/rtl/result_formatter.sv
+++ b/rtl/result_formatter.sv
@@ -33,6 +33,9 @@ module result_formatter (
 
   input  logic [3:0]  dropped_frames,
   input  logic        frame_recut,
+  input  logic        first_accepted,
+  input  logic        frame_opening,
+  input  logic [1:0]  opening_frame,
   output logic        timestamp_dropped,
   output logic [1:0]  timestamp_frame,
   output logic        timestamp_kept,
@@ -67,6 +70,7 @@ module result_formatter (
   logic [1:0]  slot_frame;
   logic [1:0]  frame_offset;
   logic        slot_match;
+  logic        slot_early;
 
   assign ts_ready = ~slot_full & ~port_close;
   assign slot_load = ts_valid & ts_ready;
@@ -75,10 +79,15 @@ module result_formatter (
   // A timestamp of a frame in the dropped set leaves the slot at once, with or
   // without a measurement, and so does one with the number of a frame that a
   // first beat with the same number has just cut (frame_recut), since the MAC
-  // hands the cut frame's timestamp over before the new frame starts. Only
-  // the other timestamps are kept and matched, and they belong to the frame
-  // being measured or to a later one.
-  assign timestamp_dropped = slot_full & (dropped_frames[slot_frame] | (frame_recut & slot_frame == frame_number));
+  // hands the cut frame's timestamp over before the new frame starts. Both
+  // rules take only a timestamp taken before the first beat with its number:
+  // one taken at that beat's edge or later is the new frame's. The number
+  // leaves the set one edge after the beat's (frame_opening), and the cut is
+  // known an edge later still, so slot_early tells the two apart. Only the
+  // other timestamps are kept and matched, and they belong to the frame being
+  // measured or to a later one.
+  assign timestamp_dropped = slot_full & ((dropped_frames[slot_frame] & ~(frame_opening & opening_frame == slot_frame & ~slot_early))
+                                          | (frame_recut & slot_early & slot_frame == frame_number));
   assign timestamp_frame = slot_frame;
   assign slot_match = slot_full & ~timestamp_dropped;
   assign timestamp_kept = slot_match;
@@ -115,6 +124,18 @@ module result_formatter (
     end
   end
 
+  // Set when a first beat is accepted while the slot holds a timestamp, so
+  // that timestamp was taken before the beat; cleared when the slot is loaded.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      slot_early <= 1'b0;
+    end else if (slot_load) begin
+      slot_early <= 1'b0;
+    end else if (first_accepted) begin
+      slot_early <= slot_full;
+    end
+  end
+
   // Arrivals in picoseconds
   // The inputs hold still from start to done, so these registers need no
   // enable. (s + 64) >> 7 is (s >> 7) + s[6], which folds into one add, and
diff --git a/tb/ftm_engine_tb.sv b/tb/ftm_engine_tb.sv
index a294604..d55c934 100644
--- a/tb/ftm_engine_tb.sv
+++ b/tb/ftm_engine_tb.sv
@@ -1832,6 +1832,141 @@ module ftm_engine_tb;
     check_status(discard_base);
   endtask
 
+  function automatic string edge_label(longint offset);
+    return $sformatf("E0 %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // Cut frames numbered on from first_cut at full scale, each of 20 beats but the last of 30, then a
+  // whole frame whose timestamp is taken `offset` edges from E0, the edge that accepts its first beat.
+  // The run fails unless the first beat and the timestamp land on the planned edges.
+  task automatic cut_then_stamp(logic [1:0] first_cut, int cuts, logic [1:0] frame, logic [47:0] value, int offset);
+    int     firsts = est_firsts;
+    int     cut_beats = 20 * (cuts - 1) + 30;
+    longint start_edge = 0;
+    longint taken_at = 0;
+
+    fork
+      begin
+        for (int f = 0; f < cuts; f++) send_beats(0, f == cuts - 1 ? 30 : 20, first_cut + 2'(f), 1'b1);
+        send_beats(0, est_list.size(), frame);
+      end
+      // Every beat is taken at the edge after the one before, so E0 follows from the first cut beat.
+      begin
+        while (est_firsts == firsts) begin
+          @(posedge clk);
+          #(clk_period * 0.1);
+        end
+        start_edge = frame_start + cut_beats;
+        while (cycle < start_edge + offset - 1) begin
+          @(posedge clk);
+          #(clk_period * 0.1);
+        end
+        ts_send(timestamp_record(frame, value));
+        #(clk_period * 0.1);
+        taken_at = stamp_cycle;
+      end
+    join
+    #(clk_period * 0.1);
+    if (frame_start != start_edge)
+      fail($sformatf("first beat of frame %0d accepted at edge %0d, %0d was planned", frame, frame_start, start_edge));
+    if (taken_at != start_edge + offset)
+      fail($sformatf("timestamp %0d taken at %s, not at %s", frame, edge_label(taken_at - start_edge), edge_label(offset)));
+    $display("timestamp %0d taken at %s", frame, edge_label(offset));
+  endtask
+
+  // Frames cut by a first beat of their own number, none with a timestamp of its own. The new frame
+  // keeps a timestamp taken at E0 or E0 + 1, and one taken at E0 - 1 is discarded as the cut frame's.
+  task automatic test_same_number_cut(int discard_base);
+    int     size;
+    int     results_before = beats_matched;
+    longint reference;
+
+    load_case();
+    keep_frame_under(16'h0000);
+    need_one_measurement();
+    need_clean_case();
+    apply_write(CONTROL, 16'h0000);
+    size = est_list.size();
+    idle_limit = STAMP_LIMIT + 60_000;
+
+    // Frame numbers follow on from the expiry run
+    $display("frame 0 with its timestamp taken before its beats");
+    expect_measurement(2'd0, 48'h10_0000, 1'b0);
+    ts_send(timestamp_record(2'd0, 48'h10_0000));
+    send_beats(0, size, 2'd0);
+    wait_results_within(results_before + 3, 40_000, "frame 0");
+    reference = result_cycle - last_beat_cycle;
+
+    // The slot holds the timestamp until the arrivals are ready, long after the last beat.
+    for (int offset = 0; offset <= 1; offset++) begin
+      logic [1:0]  frame = 2'(offset + 1);
+      logic [47:0] value = offset == 0 ? 48'h11_1111 : 48'h22_2222;
+      string       what = $sformatf("frame %0d cutting frame %0d, timestamp at %s", frame, frame, edge_label(offset));
+
+      $display("%s", what);
+      expect_measurement(frame, value, 1'b0);
+      cut_then_stamp(frame, 1, frame, value, offset);
+      if (ts_ready) fail($sformatf("%s: ts_ready high after the new frame's beats, so its timestamp was discarded", what));
+      wait_results_within(results_before + 3 * offset + 6, reference + STAMP_MARGIN, what);
+      check_latency(reference, what);
+      check_status(discard_base + offset + 1);
+    end
+
+    $display("frame 3 cutting frame 3, timestamp at E0 - 1 and another after the beats");
+    expect_measurement(2'd3, 48'h33_3333, 1'b0);
+    cut_then_stamp(2'd3, 1, 2'd3, 48'h33_0000, -1);
+    if (!ts_ready) fail("frame 3 cutting frame 3: ts_ready low after the new frame's beats, so the timestamp taken at E0 - 1 was kept");
+    ts_send(timestamp_record(2'd3, 48'h33_3333));
+    wait_results_within(results_before + 12, reference + STAMP_MARGIN, "frame 3 with its timestamp sent after its beats");
+    check_latency(reference, "frame 3 with its timestamp sent after its beats");
+    check_status(discard_base + 4);
+  endtask
+
+  // Four frames cut without timestamps put the first one's number in the discard set, and then a frame
+  // with that number starts. Its timestamp taken at E0 is kept, and one taken at E0 - 1 is discarded
+  // as the dropped frame's late one.
+  task automatic test_discard_set_start(int discard_base);
+    int     size;
+    int     results_before = beats_matched;
+    longint reference;
+    string  what;
+
+    load_case();
+    keep_frame_under(16'h0000);
+    need_one_measurement();
+    need_clean_case();
+    apply_write(CONTROL, 16'h0000);
+    size = est_list.size();
+    idle_limit = STAMP_LIMIT + 60_000;
+
+    // Frame numbers follow on from the same-number cuts
+    $display("frame 0 with its timestamp taken before its beats");
+    expect_measurement(2'd0, 48'h40_0000, 1'b0);
+    ts_send(timestamp_record(2'd0, 48'h40_0000));
+    send_beats(0, size, 2'd0);
+    wait_results_within(results_before + 3, 40_000, "frame 0");
+    reference = result_cycle - last_beat_cycle;
+
+    what = "frames 1 to 3 and 0 cut, then frame 1 with timestamp 1 at E0";
+    $display("%s", what);
+    expect_measurement(2'd1, 48'h41_1111, 1'b0);
+    cut_then_stamp(2'd1, 4, 2'd1, 48'h41_1111, 0);
+    if (ts_ready) fail($sformatf("%s: ts_ready high after the new frame's beats, so its timestamp was discarded", what));
+    wait_results_within(results_before + 6, reference + STAMP_MARGIN, what);
+    check_latency(reference, what);
+    check_status(discard_base + 4);
+
+    what = "frames 2, 3, 0 and 1 cut, then frame 2 with timestamp 2 at E0 - 1 and another after its beats";
+    $display("%s", what);
+    expect_measurement(2'd2, 48'h42_2222, 1'b0);
+    cut_then_stamp(2'd2, 4, 2'd2, 48'h42_0000, -1);
+    if (!ts_ready) fail($sformatf("%s: ts_ready low after the new frame's beats, so the timestamp taken at E0 - 1 was kept", what));
+    ts_send(timestamp_record(2'd2, 48'h42_2222));
+    wait_results_within(results_before + 9, reference + STAMP_MARGIN, what);
+    check_latency(reference, what);
+    check_status(discard_base + 9);
+  endtask
+
   // The configuration copy changes at an edge that the ports do not show, so we find it. After a core
   // reset the crossing restarts, and est_ready rises at a fixed edge of its handshake. A write sent at
   // that edge therefore reaches the core copy a fixed number of edges later, every time.
@@ -2056,6 +2191,8 @@ module ftm_engine_tb;
         test_unstamped_cut(1);
         test_late_timestamp(2);
         test_stamp_at_expiry(7);
+        test_same_number_cut(10);
+        test_discard_set_start(14);
       end
       "config_edge": test_config_edge();
       default: fail($sformatf("unknown +test=%s", test_name));
