--- a/rtl/top/cfg_registers.sv
+++ b/rtl/top/cfg_registers.sv
@@ -16,6 +16,7 @@
   input  logic [3:0]       lane_underflow,
   input  logic [3:0]       lane_table_drop,
   input  logic             seq_running,
+  input  logic             seq_done,         // playback ends on its own (release 2.1)
   input  logic [15:0]      segment_data,
   output logic             seq_start,
   output logic             seq_stop,
@@ -49,6 +50,7 @@
   logic             lane_drop_q;
   logic             bad_packet_q;
   logic [3:0]       reset_seen_q;
+  logic             seq_done_q;
   logic [3:0]       overflow_q;
   logic [3:0]       underflow_q;
   logic [3:0]       table_drop_q;
@@ -133,6 +135,18 @@
     end
   end
 
+  // From release 2.1: a playback that ended on its own, after the last play
+  // of SEQ_LAST with wrap clear. It is made from the spare cells of release
+  // 2.0 in the metal layers alone, so it is a sticky flag of the same form
+  // as the others, with its own register and synchronous reset.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      seq_done_q <= 1'b0;
+    end else begin
+      seq_done_q <= seq_done | (seq_done_q & ~(clear & write_data[24]));
+    end
+  end
+
   always_ff @(posedge clk) begin
     overflow_q <= lane_overflow;
     underflow_q <= lane_underflow;
@@ -140,7 +154,7 @@
   end
 
   // READ MUX
-  assign status = {8'd0, reset_seen_q, table_drop_q, underflow_q, overflow_q, lane_ready,
+  assign status = {7'd0, seq_done_q, reset_seen_q, table_drop_q, underflow_q, overflow_q, lane_ready,
                    bad_packet_q, lane_drop_q, busy_drop_q, seq_running};
 
   // The decoder reads only mapped addresses, so the segment table takes every
--- a/rtl/top/lowari_edc.sv
+++ b/rtl/top/lowari_edc.sv
@@ -45,6 +45,7 @@
   logic        seq_wrap;
   logic [4:0]  seq_last;
   logic        seq_running;
+  logic        seq_done;
   logic [10:0] seq_address;
   logic [15:0] segment_data;
 
@@ -158,6 +159,7 @@
     .lane_underflow  (stat_underflow),
     .lane_table_drop (stat_table_drop),
     .seq_running     (seq_running),
+    .seq_done        (seq_done),
     .segment_data    (segment_data),
     .seq_start       (seq_start),
     .seq_stop        (seq_stop),
@@ -186,6 +188,7 @@
     .wrap          (seq_wrap),
     .last_segment  (seq_last),
     .running       (seq_running),
+    .done          (seq_done),
     .address       (seq_address)
   );
 
--- a/rtl/top/segment_sequencer.sv
+++ b/rtl/top/segment_sequencer.sv
@@ -13,6 +13,7 @@
   input  logic        wrap,
   input  logic [4:0]  last_segment,
   output logic        running,
+  output logic        done,            // playback ends on its own in this cycle
   output logic [10:0] address
 );
 
@@ -223,6 +224,10 @@
   assign next_single = next_length_q == '0;
   assign next_once = next_loops_q == '0;
 
+  // From release 2.1 the status register keeps a sticky flag of a playback
+  // that ended on its own. A stop in the same cycle does not hide it.
+  assign done = finish;
+
   assign running = running_q;
   assign address = address_q;
 
