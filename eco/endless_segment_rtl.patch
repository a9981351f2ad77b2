--- a/rtl/top/segment_sequencer.sv
+++ b/rtl/top/segment_sequencer.sv
@@ -50,6 +50,7 @@
   logic        replay;
   logic        step;
   logic        rewind;
+  logic        endless;
   logic [4:0]  current_index_next;
   logic [4:0]  follow_index_next;
   logic [4:0]  next_select;
@@ -129,6 +130,10 @@
   assign step = running_q & ~last_word_q;
   assign rewind = stop | finish;
 
+  // A loop count of all ones never counts down, so the segment repeats
+  // until playback is stopped.
+  assign endless = &loops_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       running_q <= 1'b0;
@@ -160,7 +165,7 @@
     end else if (replay) begin
       address_q <= current_start_q;
       remain_q <= current_length_q;
-      loops_q <= loops_q - 16'd1;
+      loops_q <= endless ? loops_q : loops_q - 16'd1;
       last_word_q <= current_single_q;
       last_play_q <= loops_q == 16'd1;
     end else if (step) begin
