--- a/tb/top/edc_top_bench_pkg.sv
+++ b/tb/top/edc_top_bench_pkg.sv
@@ -302,6 +302,7 @@
     longint         change_words [int];
     longint         change_edge [int];
     bit             seq_end_seen;
+    longint         seq_end_edge;       // launch edge of the first idle word after a playback
 
     // lane cycles from a request to the word that shows its change, and the PRBS
     // state behind each word shown, to judge a seed that equals the state it replaces
@@ -334,6 +335,7 @@
       paused_steps = 0;
       lag = 0;
       seq_end_seen = 1'b0;
+      seq_end_edge = -1;
       change_delay_known = 1'b0;
       codes_live = 1'b0;
       resync_at = 0;
@@ -848,7 +850,10 @@
         shown_prbs.push_back(shown);
         if (shown_prbs.size() > PRBS_HISTORY) void'(shown_prbs.pop_front());
       end
-      if (running_before && !state.cursor.running) seq_end_seen = 1'b1;
+      if (running_before && !state.cursor.running) begin
+        seq_end_seen = 1'b1;
+        seq_end_edge = launch_edge;
+      end
       if (counting && !gap && state.is_data()) data_words++;
       if (state.prbs_rewind) begin
         state.prbs_rewind = 1'b0;
--- a/tb/top/lowari_edc_tb.sv
+++ b/tb/top/lowari_edc_tb.sv
@@ -140,10 +140,15 @@
   bit [10:0] pattern_write_address [$];
 
   // SEQUENCER TIMING
-  longint seq_end_cycle;      // -1 runs until stopped, -2 ends at a round end not yet seen
+  // A start without wrap places the end edge in the model. Clearing wrap while
+  // playing leaves an end at a round end that only the lanes show.
+  bit     round_end_awaited;
   int     change_tag;
   int     start_tag;
   longint start_edges [4];
+  longint seq_start_edge;     // edge that took the data word of the last start
+  bit     probing;            // edges of completed requests are kept in probe_edges
+  longint probe_edges [$];
 
   // DEFERRED TABLE UPDATES
   typedef struct {
@@ -429,7 +434,8 @@
     bit [1:0] status;
     opcode = packet_head[31:28];
     address = packet_head[7:0];
-    model.request(packet_head, packet_data[0], packet_data[1]);
+    model.request(packet_head, packet_data[0], packet_data[1], core_cycle);
+    if (probing) probe_edges.push_back(core_cycle);
     if (model.ambiguous) fail($sformatf("request %h was sent at a moment whose outcome the testbench cannot tell", packet_head));
     status = model.response[0][25:24];
 
@@ -455,19 +461,22 @@
         if (model.started) begin
           longint words;
           start_tag = change_tag;
+          seq_start_edge = core_cycle;
           for (int k = 0; k < 4; k++) begin
             start_edges[k] = lane_edges[k];
             scoreboard[k].seq_end_seen = 1'b0;
           end
+          // The first word leaves the sequencer in the cycle from A+2 and the last in the cycle before E.
           words = play_length(model);
-          seq_end_cycle = model.wrap || words < 0 ? -1 : core_cycle + words;
+          if (!model.wrap && words >= 0) model.end_edge = core_cycle + 2 + words;
+          round_end_awaited = 1'b0;
         end else if (model.stopped) begin
-          seq_end_cycle = -1;
+          round_end_awaited = 1'b0;
         end else if (model.running) begin
-          if (model.wrap) seq_end_cycle = -1;
-          else if (seq_end_cycle == -1 && !endless_in_play()) begin
-            seq_end_cycle = -2;
-            model.running_unknown = 1'b1;
+          if (model.wrap) round_end_awaited = 1'b0;
+          else if (!round_end_awaited && model.end_edge < 0 && !endless_in_play()) begin
+            round_end_awaited = 1'b1;
+            model.end_unplaced();
             for (int k = 0; k < 4; k++) scoreboard[k].seq_end_seen = 1'b0;
           end
         end
@@ -619,7 +628,7 @@
     model.reset();
     lane_view.reset();
     deferred_q.delete();
-    seq_end_cycle = -1;
+    round_end_awaited = 1'b0;
     for (int i = 0; i < pattern_write_cycle.size(); i++) begin
       if (pattern_write_cycle[i] >= core_fall_cycle - 8) begin
         model.forget_pattern(pattern_write_address[i]);
@@ -639,21 +648,12 @@
     since_core_rise = core_cycle - core_rise_cycle;
 
     // sequencer
-    if (model.running) begin
-      if (seq_end_cycle >= 0) begin
-        if (core_cycle >= seq_end_cycle - 8) model.running_unknown = 1'b1;
-        if (core_cycle >= seq_end_cycle + 80) begin
-          model.running = 1'b0;
-          model.running_unknown = 1'b0;
-          seq_end_cycle = -1;
-        end
-      end else if (seq_end_cycle == -2) begin
-        for (int k = 0; k < 4; k++) begin
-          if (scoreboard[k].seq_end_seen) begin
-            model.running = 1'b0;
-            model.running_unknown = 1'b0;
-            seq_end_cycle = -1;
-          end
+    model.advance_to(core_cycle);
+    if (model.running && round_end_awaited) begin
+      for (int k = 0; k < 4; k++) begin
+        if (scoreboard[k].seq_end_seen) begin
+          model.end_playback();
+          round_end_awaited = 1'b0;
         end
       end
     end
@@ -1533,6 +1533,15 @@
     end
     cycles(100);
 
+    // the round in play ends on its own and sets seq_done, which a clear of
+    // other bits keeps and the core reset clears
+    reg_write(REG_SEQ_CTRL, 1);
+    wait_stopped();
+    check_status();
+    reg_write(REG_CLEAR, 32'h0000_000e);
+    check_status();
+    wait_quiet();
+
     // the core reset alone, with requests and responses in flight
     gap_percent = 0;
     stall_hold = 12;
@@ -1753,6 +1762,10 @@
     make_unique(1600);
     make_unique(1700);
 
+    // seq_done is cleared, so that the endless plays, their stops and the wrap
+    // below are seen not to set it
+    reg_write(REG_CLEAR, 32'h0100_0000);
+
     // segment 0 endless from the start, one word long
     reg_write(REG_SEQ_LAST, 0);
     set_segment(0, 1500, 0, 16'hffff);
@@ -1779,6 +1792,7 @@
     reg_write(REG_SEQ_CTRL, 0);
     wait_stopped();
     check_tally("endless segment 0, stopped", '{ENDLESS_PLAYS, 0}, '{1 << 30, 0}, 0);
+    check_status();
 
     // After the new start, 0xfffe plays 65,535 times and segment 1, which
     // SEQ_LAST written during the endless play lets in, plays past the
@@ -1833,6 +1847,8 @@
     check_tally("segment 1 after its count was written", '{2, 3}, '{2, 3}, 0);
     reg_read(REG_SEG_LOOPS + 1);
     reg_read(REG_SEQ_CTRL);
+    check_status();
+    reg_write(REG_CLEAR, 32'h0100_0000);
     wait_quiet();
 
     // segment 0 made endless while segment 1 plays, entered by a wrap
@@ -1864,6 +1880,151 @@
     wait_settled();
   endtask
 
+  // TEST: END OF PLAYBACK
+  // Requests are aimed at the end edge E of a playback started at a known
+  // edge. With no gap and no back-pressure, a word queued at the falling edge
+  // after rising edge T is taken at T+2 and its data word at T+3, so a read
+  // queued at T = X-5 samples STATUS at X, which shows the changes made at
+  // edges before X, and a write then takes effect at X.
+  localparam int AIM_READS = 0;
+  localparam int AIM_CLEAR = 1;
+  localparam int AIM_STOP  = 2;
+
+  longint aim_latency [4];      // lane edges from the start to the first word, at the first aimed start
+
+  task automatic wait_for_falling(longint rising_edge);
+    if (core_cycle > rising_edge) fail($sformatf("testbench: edge %0d has passed", rising_edge));
+    while (core_cycle < rising_edge) @(negedge core_clk);
+  endtask
+
+  // One playback of the given words, with wrap or without, and requests aimed
+  // at E + offset: three reads of STATUS, a clear of seq_done, or a stop.
+  // Without wrap every lane must show the words given, gapless and at the
+  // latency of the first aimed start. With wrap the play is stopped after a
+  // pattern read, which sets busy_drop.
+  task automatic aimed_play(longint words, bit wrap, int aim, int offset, longint shown);
+    longint start_edge;
+    longint target;
+    longint first;
+    wait_stopped();
+    gap_percent = 0;
+    stall_percent = 0;
+    @(negedge core_clk);
+    start_edge = core_cycle + 3;
+    target = start_edge + 2 + words + offset;
+    reg_write(REG_SEQ_CTRL, {30'd0, wrap, 1'b1});
+    wait_for_falling(target - 5);
+    probe_edges.delete();
+    probing = 1'b1;
+    case (aim)
+      AIM_READS: repeat (3) check_status();
+      AIM_CLEAR: reg_write(REG_CLEAR, 32'h0100_0000);
+      default:   reg_write(REG_SEQ_CTRL, {30'd0, wrap, 1'b0});
+    endcase
+    wait_quiet();
+    probing = 1'b0;
+    if (seq_start_edge != start_edge) fail($sformatf("testbench: start taken at edge %0d, %0d planned", seq_start_edge, start_edge));
+    if (probe_edges.size() == 0 || probe_edges[0] + (aim == AIM_READS ? 3 : 2) != target)
+      fail($sformatf("testbench: request aimed at edge %0d taken at edge %0d", target, probe_edges.size() ? probe_edges[0] : -1));
+    else if (aim == AIM_READS && (probe_edges.size() != 3 || probe_edges[1] != probe_edges[0] + 1))
+      fail("testbench: the second read of STATUS does not sample one edge after the first");
+    if (wrap) begin
+      pat_read(0);
+      reg_write(REG_SEQ_CTRL, 0);
+    end
+    wait_stopped();
+    check_status();
+    wait_quiet();
+    $display("aimed play of %0d words%s: %s at E%s%0d, where E is edge %0d", words, wrap ? " with wrap" : "",
+             aim == AIM_READS ? "STATUS read" : aim == AIM_CLEAR ? "clear" : "stop", offset < 0 ? "" : "+", offset,
+             start_edge + 2 + words);
+    if (wrap) return;
+
+    for (int k = 0; k < 4; k++) begin
+      if (!scoreboard[k].change_edge.exists(start_tag)) begin
+        fail($sformatf("lane %0d did not show the start", k));
+        continue;
+      end
+      first = scoreboard[k].change_edge[start_tag];
+      if (aim_latency[k] < 0) aim_latency[k] = first - start_edges[k];
+      else if (first - start_edges[k] != aim_latency[k])
+        fail($sformatf("lane %0d: first word %0d lane edges after the start, %0d at the first aimed start", k,
+                       first - start_edges[k], aim_latency[k]));
+      if (scoreboard[k].state.cursor.words != shown || scoreboard[k].seq_end_edge - first != shown)
+        fail($sformatf("lane %0d: %0d words counted and the first idle word %0d lane edges after the first word, %0d expected",
+                       k, scoreboard[k].state.cursor.words, scoreboard[k].seq_end_edge - first, shown));
+    end
+  endtask
+
+  // Runs on from test_endless, which writes every pattern word.
+  task automatic test_seq_done();
+    wait_stopped();
+    gap_percent = 10;
+    stall_percent = 10;
+    for (int k = 0; k < 4; k++) aim_latency[k] = -1;
+
+    // 10 words: 4 words played twice, then 2 words
+    reg_write(REG_SEQ_LAST, 1);
+    set_segment(0, 300, 3, 1);
+    set_segment(1, 700, 1, 0);
+    wait_settled();
+
+    // no end at a wrap
+    aimed_play(10, 1'b1, AIM_READS, 0, 0);
+
+    // the end without wrap: running falls and seq_done rises at E, and the
+    // sticky bits set before are kept
+    send(header(4'd14, 2'd0, 16'h0000));
+    aimed_play(10, 1'b0, AIM_READS, 0, 10);
+
+    // a clear without bit 24 leaves seq_done, and one with it clears nothing else
+    reg_write(REG_CLEAR, 32'hfeff_ffff);
+    check_status();
+    send(header(4'd14, 2'd0, 16'h0000));
+    reg_write(REG_CLEAR, 32'h0100_0000);
+    check_status();
+    reg_write(REG_CLEAR, 32'h0000_0008);
+    check_status();
+
+    // a stop at E stops nothing more and seq_done is set, one at E-3 leaves it
+    // set, and one at E-1 stops before the last word and leaves it clear
+    aimed_play(10, 1'b0, AIM_STOP, 0, 10);
+    aimed_play(10, 1'b0, AIM_STOP, -3, 7);
+    reg_write(REG_CLEAR, 32'h0100_0000);
+    aimed_play(10, 1'b0, AIM_STOP, -1, 9);
+
+    // a clear at E leaves seq_done set, and one at E+1 clears it
+    aimed_play(10, 1'b0, AIM_CLEAR, 0, 10);
+    aimed_play(10, 1'b0, AIM_CLEAR, 1, 10);
+
+    // SEQ_LAST 0 with a segment of one word and of 2,048
+    gap_percent = 10;
+    reg_write(REG_SEQ_LAST, 0);
+    set_segment(0, random_below(PATTERN_WORDS), 0, 0);
+    wait_settled();
+    aimed_play(1, 1'b0, AIM_READS, 2, 1);
+    gap_percent = 10;
+    reg_write(REG_CLEAR, 32'h0100_0000);
+    set_segment(0, random_below(PATTERN_WORDS), 2047, 0);
+    wait_settled();
+    aimed_play(2048, 1'b0, AIM_READS, 0, 2048);
+
+    // SEQ_LAST 31 with one-word segments, the last played three times, then
+    // with a last segment of 2,048 words
+    gap_percent = 10;
+    reg_write(REG_CLEAR, 32'h0100_0000);
+    reg_write(REG_SEQ_LAST, 31);
+    for (int i = 0; i < 31; i++) set_segment(i, random_below(PATTERN_WORDS), 0, 0);
+    set_segment(31, random_below(PATTERN_WORDS), 0, 2);
+    wait_settled();
+    aimed_play(34, 1'b0, AIM_READS, 0, 34);
+    gap_percent = 10;
+    reg_write(REG_CLEAR, 32'h0100_0000);
+    set_segment(31, random_below(PATTERN_WORDS), 2047, 0);
+    wait_settled();
+    aimed_play(2079, 1'b0, AIM_READS, 0, 2079);
+  endtask
+
   // MAIN
   initial begin
     real phase_value;
@@ -1890,9 +2051,11 @@
     core_rise_cycle = 0;
     core_flushed = 1'b0;
     ports_defined = 1'b0;
-    seq_end_cycle = -1;
+    round_end_awaited = 1'b0;
     change_tag = 0;
     start_tag = -1;
+    seq_start_edge = -1;
+    probing = 1'b0;
     lockstep = 1'b0;
     lockstep_edges = 0;
     for (int k = 0; k < 4; k++) begin
@@ -1950,6 +2113,7 @@
       "sequencer": begin
         test_sequencer();
         test_endless();
+        test_seq_done();
       end
       "prbs":      test_prbs();
       "resets":    test_resets();
