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
