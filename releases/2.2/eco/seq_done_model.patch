--- a/model/edc_top_model_pkg.sv
+++ b/model/edc_top_model_pkg.sv
@@ -172,6 +172,7 @@
     bit        lane_drop;
     bit        bad_packet;
     bit [3:0]  lane_reset_seen;
+    bit        seq_done;
     bit [63:0] pattern [PATTERN_WORDS];
     bit        pattern_known [PATTERN_WORDS];
 
@@ -188,6 +189,14 @@
     bit [3:0]  lane_reset_seen_unknown;
     bit [3:0]  lane_flags_unknown;
     bit [11:0] lane_flags_ignored;
+    bit        seq_done_unknown;
+    bit        seq_done_clear_unsure;   // cleared while an end of unknown edge was due
+
+    // Edge E of a natural end that the testbench has placed exactly, or -1.
+    // Requests are then judged at their own edge. A write takes effect at A+2,
+    // and a read samples at H+3 the values held before that edge, as running
+    // has been read since release 2.0, so it sees an end at E from H = E-2.
+    longint    end_edge;
 
     // result of the last request
     bit [31:0] response [$];
@@ -225,6 +234,10 @@
       lane_drop = 1'b0;
       bad_packet = 1'b0;
       lane_reset_seen = 4'hf;
+      seq_done = 1'b0;
+      seq_done_unknown = 1'b0;
+      seq_done_clear_unsure = 1'b0;
+      end_edge = -1;
       running = 1'b0;
       lane_ready = 4'h0;
       lane_overflow = 4'h0;
@@ -253,8 +266,35 @@
       end
     endfunction
 
+    // END OF PLAYBACK
+    // Playback ends on its own: run reads 0 and seq_done is set at the same edge.
+    function void end_playback();
+      running = 1'b0;
+      running_unknown = 1'b0;
+      seq_done = 1'b1;
+      seq_done_unknown = seq_done_clear_unsure;
+      seq_done_clear_unsure = 1'b0;
+      end_edge = -1;
+    endfunction
+
+    // An end is due at an edge that the testbench cannot place.
+    function void end_unplaced();
+      running_unknown = 1'b1;
+      if (!seq_done) seq_done_unknown = 1'b1;
+      end_edge = -1;
+    endfunction
+
+    // Everything up to this edge has happened.
+    function void advance_to(longint now_edge);
+      if (end_edge >= 0 && now_edge >= end_edge) end_playback();
+    endfunction
+
+    local function bit end_near(longint near_edge, int early, int late);
+      return end_edge >= 0 && near_edge >= end_edge - early && near_edge <= end_edge + late;
+    endfunction
+
     function bit [31:0] status_value();
-      return {8'd0, lane_reset_seen, lane_table_drop, lane_underflow, lane_overflow,
+      return {7'd0, seq_done, lane_reset_seen, lane_table_drop, lane_underflow, lane_overflow,
               lane_ready, bad_packet, lane_drop, busy_drop, running};
     endfunction
 
@@ -263,6 +303,7 @@
       mask = 32'hffff_ffff;
       mask[19:8] = ~lane_flags_ignored;
       if (running_unknown) mask[0] = 1'b0;
+      if (seq_done_unknown) mask[24] = 1'b0;
       for (int k = 0; k < LANES; k++) begin
         if (lane_ready_unknown[k]) mask[4 + k] = 1'b0;
         if (lane_reset_seen_unknown[k]) mask[20 + k] = 1'b0;
@@ -306,7 +347,8 @@
         end else if (!data[0]) begin
           if (running) stopped = 1'b1;
           running = 1'b0;
-        end
+          end_edge = -1;
+        end else if (data[1]) end_edge = -1;
       end else if (address == REG_SEQ_LAST) seq_last = data[4:0];
       else if (address == REG_SOURCE) source = data[7:0];
       else if (address == REG_IDLE) idle = data[1:0];
@@ -316,6 +358,11 @@
         if (data[1]) busy_drop = 1'b0;
         if (data[2]) lane_drop = 1'b0;
         if (data[3]) bad_packet = 1'b0;
+        if (data[24]) begin
+          seq_done = 1'b0;
+          seq_done_unknown = running_unknown;
+          if (running_unknown) seq_done_clear_unsure = 1'b1;
+        end
         for (int k = 0; k < LANES; k++) begin
           if (data[20 + k]) begin
             if (lane_ready_unknown[k]) lane_reset_seen_unknown[k] = 1'b1;
@@ -344,11 +391,12 @@
       response_mask.push_back(mask);
     endfunction
 
-    // One whole packet, in request order. The response lands in response[$].
-    function void request(bit [31:0] head, bit [31:0] data0, bit [31:0] data1);
+    // One whole packet, in request order, taken at the given edge. The response lands in response[$].
+    function void request(bit [31:0] head, bit [31:0] data0, bit [31:0] data1, longint taken_edge);
       bit [7:0] reg_address;
       bit [10:0] pattern_address;
       bit [1:0] lane;
+      bit meets_end;
       response.delete();
       response_mask.delete();
       ambiguous = 1'b0;
@@ -363,11 +411,21 @@
           if (!writable(reg_address)) answer(head, ST_BAD);
           else begin
             if (reg_address == REG_SEQ_CTRL && running_unknown) ambiguous = 1'b1;
+            // run = 1 or wrap near the end edge may start, wrap or end the playback
+            if (reg_address == REG_SEQ_CTRL && data0[1:0] != 2'b00 && end_near(taken_edge + 2, 4, 0)) ambiguous = 1'b1;
+            advance_to(taken_edge + 1);
+            meets_end = end_edge >= 0 && taken_edge + 2 == end_edge;
             write_register(reg_address, data0);
+            // A stop or a clear at the edge of the end leaves seq_done set.
+            if (meets_end) begin
+              stopped = 1'b0;
+              end_playback();
+            end
             answer(head, ST_OK);
           end
         end
         OP_REG_READ: begin
+          advance_to(taken_edge + 2);
           if (!readable(reg_address)) answer(head, ST_BAD);
           else begin
             answer(head, ST_OK);
@@ -377,7 +435,8 @@
           end
         end
         OP_PAT_WRITE: begin
-          if (running_unknown) ambiguous = 1'b1;
+          if (running_unknown || end_near(taken_edge, 8, 8)) ambiguous = 1'b1;
+          advance_to(taken_edge);
           if (running) answer(head, ST_BUSY);
           else begin
             pattern[pattern_address] = {data1, data0};
@@ -386,7 +445,8 @@
           end
         end
         OP_PAT_READ: begin
-          if (running_unknown) ambiguous = 1'b1;
+          if (running_unknown || end_near(taken_edge, 8, 8)) ambiguous = 1'b1;
+          advance_to(taken_edge);
           if (running) answer(head, ST_BUSY);
           else begin
             answer(head, ST_OK);
