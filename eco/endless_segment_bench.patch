--- a/tb/top/lowari_edc_tb.sv
+++ b/tb/top/lowari_edc_tb.sv
@@ -15,6 +15,7 @@
   int              errors;
   bit              done;
   bit              trace;
+  real             watchdog_cycles;
 
   // CLOCKS AND RESETS
   logic        core_clk;
@@ -286,6 +287,71 @@
     end
   end
 
+  // PLAY COUNT
+  // Lane 0's symbols are counted against the words of a segment and of the
+  // one after it, apart from the scoreboard, so that a count of plays does not
+  // rest on the model. The idle symbol is 0 while a count runs.
+  bit [15:0] tally_words [2][$];
+  bit        tally_on;
+  bit        tally_seen;          // a word other than idle has been shown
+  int        tally_position [2];
+  longint    tally_plays [2];
+  longint    tally_idle;          // idle words between two other words
+  longint    tally_idle_pending;
+  longint    tally_other;         // words of neither segment
+  longint    tally_broken;        // plays cut short by another word
+  longint    tally_first_edge;    // lane edge of the first word of the segment
+
+  function automatic void tally_start(int start, int words, int next_start = 0, int next_words = 0);
+    for (int c = 0; c < 2; c++) begin
+      tally_words[c].delete();
+      tally_position[c] = 0;
+      tally_plays[c] = 0;
+    end
+    for (int i = 0; i < words; i++) tally_words[0].push_back(lane_pattern(model.pattern[(start + i) % PATTERN_WORDS], 0));
+    for (int i = 0; i < next_words; i++) tally_words[1].push_back(lane_pattern(model.pattern[(next_start + i) % PATTERN_WORDS], 0));
+    tally_seen = 1'b0;
+    tally_idle = 0;
+    tally_idle_pending = 0;
+    tally_other = 0;
+    tally_broken = 0;
+    tally_first_edge = -1;
+    tally_on = 1'b1;
+  endfunction
+
+  // A play in progress goes on, and a new play starts only with both counts at a play boundary.
+  function automatic bit tally_take(int c, bit [15:0] symbols);
+    if (tally_words[c].size() == 0) return 1'b0;
+    if (tally_position[c] == 0 && tally_position[1 - c] != 0) return 1'b0;
+    if (symbols != tally_words[c][tally_position[c]]) return 1'b0;
+    if (c == 0 && tally_first_edge < 0) tally_first_edge = lane_edges[0];
+    tally_position[c]++;
+    if (tally_position[c] == tally_words[c].size()) begin
+      tally_position[c] = 0;
+      tally_plays[c]++;
+    end
+    return 1'b1;
+  endfunction
+
+  always @(negedge lane_clk[0]) begin
+    bit [15:0] symbols;
+    if (tally_on && !done) begin
+      symbols = ser_symbols(ser_data[0]);
+      if (symbols == 16'd0) tally_idle_pending++;
+      else begin
+        if (tally_seen) tally_idle += tally_idle_pending;
+        tally_idle_pending = 0;
+        tally_seen = 1'b1;
+        if (!tally_take(0, symbols) && !tally_take(1, symbols)) begin
+          tally_other++;
+          if (tally_position[0] != 0 || tally_position[1] != 0) tally_broken++;
+          tally_position[0] = 0;
+          tally_position[1] = 0;
+        end
+      end
+    end
+  end
+
   // REQUESTS
   function automatic void send(bit [31:0] word);
     tx_words.push_back(word);
@@ -316,6 +382,13 @@
   endfunction
 
   // PACKET EFFECTS
+  // Lane 0 shows an endless segment only once the sequencer plays it, and
+  // the sequencer never leaves it, so its playback has no end to wait for.
+  function automatic bit endless_in_play();
+    if (scoreboard[0].lost || !scoreboard[0].state.cursor.running) return 1'b0;
+    return scoreboard[0].state.cursor.loops == ENDLESS_LOOPS;
+  endfunction
+
   function automatic bit lanes_stopped();
     if (model.running || model.running_unknown) return 1'b0;
     for (int k = 0; k < 4; k++) begin
@@ -380,17 +453,19 @@
       if (address == REG_SEQ_CTRL) begin
         stream_change(CHANGE_SEQ_CTRL, packet_data[0], -1);
         if (model.started) begin
+          longint words;
           start_tag = change_tag;
           for (int k = 0; k < 4; k++) begin
             start_edges[k] = lane_edges[k];
             scoreboard[k].seq_end_seen = 1'b0;
           end
-          seq_end_cycle = model.wrap ? -1 : core_cycle + play_length(model);
+          words = play_length(model);
+          seq_end_cycle = model.wrap || words < 0 ? -1 : core_cycle + words;
         end else if (model.stopped) begin
           seq_end_cycle = -1;
         end else if (model.running) begin
           if (model.wrap) seq_end_cycle = -1;
-          else if (seq_end_cycle == -1) begin
+          else if (seq_end_cycle == -1 && !endless_in_play()) begin
             seq_end_cycle = -2;
             model.running_unknown = 1'b1;
             for (int k = 0; k < 4; k++) scoreboard[k].seq_end_seen = 1'b0;
@@ -1613,6 +1688,176 @@
     wait_quiet();
   endtask
 
+  // TEST: ENDLESS SEGMENTS
+  task automatic wait_plays(int c, longint plays, int limit);
+    int waited;
+    waited = 0;
+    while (tally_plays[c] < plays) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("%0d plays counted, %0d awaited", tally_plays[c], plays));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Plays of each segment, within the bounds given, and no idle word, stray word or cut play inside.
+  function automatic void check_tally(string what, longint plays_min [2], longint plays_max [2], longint other);
+    for (int c = 0; c < 2; c++) begin
+      if (tally_plays[c] < plays_min[c] || tally_plays[c] > plays_max[c])
+        fail($sformatf("%s: %0d plays of segment %0d of the count, %0d to %0d expected", what, tally_plays[c], c,
+                       plays_min[c], plays_max[c]));
+    end
+    if (tally_idle != 0) fail($sformatf("%s: %0d idle words inside the playback", what, tally_idle));
+    if (tally_other != other) fail($sformatf("%s: %0d words of other segments, %0d expected", what, tally_other, other));
+    if (tally_broken != 0) fail($sformatf("%s: %0d plays cut short", what, tally_broken));
+    $display("%s: %0d and %0d plays, %0d words of other segments, %0d idle words inside", what, tally_plays[0],
+             tally_plays[1], tally_other, tally_idle);
+  endfunction
+
+  // No other word of lane 0 equals the first word of a counted segment.
+  task automatic make_unique(int address);
+    bit [63:0] word;
+    bit clash;
+    do begin
+      word = random_pattern();
+      clash = 1'b0;
+      for (int a = 0; a < PATTERN_WORDS; a++)
+        if (a != address && lane_pattern(model.pattern[a], 0) == word[15:0]) clash = 1'b1;
+    end while (clash);
+    pat_write(11'(address), word);
+    wait_quiet();
+  endtask
+
+  // The sequencer run goes on here once test_sequencer has stopped and is
+  // quiet. The play count takes symbol 0 as idle and test_sequencer leaves
+  // IDLE at 1, so IDLE and SOURCE are written first.
+  task automatic test_endless();
+    longint first_latency;
+    longint latency;
+    wait_stopped();
+    gap_percent = 10;
+    stall_percent = 10;
+    reg_write(REG_SOURCE, 0);
+    reg_write(REG_IDLE, 0);
+    load_pattern(0, PATTERN_WORDS);
+    wait_quiet(20000);
+    make_unique(100);
+    make_unique(900);
+    make_unique(1500);
+    make_unique(1600);
+    make_unique(1700);
+
+    // segment 0 endless from the start, one word long
+    reg_write(REG_SEQ_LAST, 0);
+    set_segment(0, 1500, 0, 16'hffff);
+    set_segment(1, 1700, 0, 16'hffff);
+    wait_settled();
+    tally_start(1500, 1);
+    reg_write(REG_SEQ_CTRL, 1);
+    wait_plays(0, 1000, 2000);
+    first_latency = tally_first_edge - start_edges[0];
+
+    // SEQ_LAST and wrap written during the endless play
+    reg_write(REG_SEQ_LAST, 5);
+    reg_write(REG_SEQ_CTRL, 3);
+    wait_quiet();
+    cycles(100);
+    reg_write(REG_SEQ_CTRL, 1);
+    reg_write(REG_SEQ_LAST, 1);
+    reg_read(REG_SEQ_CTRL);
+    check_status();
+    wait_quiet();
+    wait_plays(0, 5000, 6000);
+    check_tally("endless segment 0, playing", '{5000, 0}, '{1 << 30, 0}, 0);
+    gap_percent = 0;
+    reg_write(REG_SEQ_CTRL, 0);
+    wait_stopped();
+    check_tally("endless segment 0, stopped", '{5000, 0}, '{1 << 30, 0}, 0);
+
+    // After the new start, 0xfffe plays 65,535 times and segment 1, which
+    // SEQ_LAST written during the endless play lets in, plays past the
+    // 65,537th play, where a count of all ones used to end.
+    gap_percent = 10;
+    set_segment(0, 1600, 0, 16'hfffe);
+    wait_settled();
+    tally_start(1600, 1, 1700, 1);
+    reg_write(REG_SEQ_CTRL, 1);
+    wait_plays(1, 65538 + 200, 140000);
+    latency = tally_first_edge - start_edges[0];
+    if (latency != first_latency)
+      fail($sformatf("first word of the new start %0d lane edges after it, %0d after the first start", latency, first_latency));
+    reg_write(REG_SEQ_LAST, 0);
+    reg_write(REG_SEQ_CTRL, 3);
+    wait_quiet();
+    cycles(100);
+    check_tally("count 0xfffe, then endless segment 1, playing", '{65535, 65538}, '{65535, 1 << 30}, 0);
+    gap_percent = 0;
+    reg_write(REG_SEQ_CTRL, 0);
+    wait_stopped();
+    check_tally("count 0xfffe, then endless segment 1, stopped", '{65535, 65538}, '{65535, 1 << 30}, 0);
+    reg_read(REG_SEQ_CTRL);
+    reg_read(REG_SEG_LOOPS + 1);
+
+    // an endless segment of 2,048 words entered by an advance, and a count
+    // written to it during its play, which the next start plays
+    reg_write(REG_SEQ_LAST, 1);
+    set_segment(0, 894, 5, 1);
+    set_segment(1, 900, 2047, 16'hffff);
+    wait_settled();
+    tally_start(894, 6, 900, 2048);
+    reg_write(REG_SEQ_CTRL, 1);
+    wait_plays(1, 3, 10000);
+    latency = tally_first_edge - start_edges[0];
+    if (latency != first_latency)
+      fail($sformatf("first word of the start after the endless play %0d lane edges after it, %0d after the first start",
+                     latency, first_latency));
+    while (tally_position[1] < 400) @(posedge core_clk);
+    check_tally("endless segment 1 of 2,048 words, playing", '{2, 3}, '{2, 3}, 0);
+    reg_write(REG_SEG_LOOPS + 1, 2);
+    reg_write(REG_SEQ_CTRL, 0);
+    wait_stopped();
+    check_tally("endless segment 1 of 2,048 words, stopped", '{2, 3}, '{2, 3}, 0);
+    tally_start(894, 6, 900, 2048);
+    reg_write(REG_SEQ_CTRL, 1);
+    wait_stopped(10000);
+    latency = tally_first_edge - start_edges[0];
+    if (latency != first_latency)
+      fail($sformatf("first word of the start after SEG_LOOPS was written %0d lane edges after it, %0d after the first start",
+                     latency, first_latency));
+    check_tally("segment 1 after its count was written", '{2, 3}, '{2, 3}, 0);
+    reg_read(REG_SEG_LOOPS + 1);
+    reg_read(REG_SEQ_CTRL);
+    wait_quiet();
+
+    // segment 0 made endless while segment 1 plays, entered by a wrap
+    gap_percent = 10;
+    reg_write(REG_SEQ_LAST, 2);
+    set_segment(0, 100, 3, 1);
+    set_segment(1, 200, 299, 0);
+    set_segment(2, 600, 0, 2);
+    wait_settled();
+    tally_start(100, 4, 200, 300);
+    reg_write(REG_SEQ_CTRL, 3);
+    wait_for_segment(1, 10);
+    reg_write(REG_SEG_LOOPS + 0, 16'hffff);
+    wait_quiet();
+    wait_plays(0, 2000, 10000);
+    reg_write(REG_SEQ_CTRL, 1);
+    wait_quiet();
+    cycles(200);
+    check_tally("endless segment 0 after a wrap, playing", '{2000, 1}, '{1 << 30, 1}, 3);
+    gap_percent = 0;
+    reg_write(REG_SEQ_CTRL, 0);
+    wait_stopped();
+    check_tally("endless segment 0 after a wrap, stopped", '{2000, 1}, '{1 << 30, 1}, 3);
+    for (int i = 0; i < 3; i++) reg_read(REG_SEG_LOOPS + 8'(i));
+    check_status();
+    tally_on = 1'b0;
+    wait_settled();
+  endtask
+
   // MAIN
   initial begin
     real phase_value;
@@ -1656,11 +1901,13 @@
     end
 
     period_ns = 1.0;
+    watchdog_cycles = 30000.0;
     test_name = "workload";
     seed = 1;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    if (test_name == "sequencer") watchdog_cycles = 250000.0;
     random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 20) ^ longint'(seed);
     driver_state = random_state ^ 64'h5851_f42d_4c95_7f2d;
     for (int i = 0; i < 8; i++) begin
@@ -1694,7 +1941,10 @@
       "workload":  test_workload();
       "regs":      test_regs();
       "busy":      test_busy();
-      "sequencer": test_sequencer();
+      "sequencer": begin
+        test_sequencer();
+        test_endless();
+      end
       "prbs":      test_prbs();
       "resets":    test_resets();
       "latency":   test_latency();
@@ -1718,7 +1968,7 @@
   // WATCHDOG
   initial begin
     wait (clocks_go);
-    #(30000.0 * period_ns);
+    #(watchdog_cycles * period_ns);
     $display("ERROR: watchdog expired");
     done = 1'b1;
     $display("BENCH FAIL (watchdog)");
