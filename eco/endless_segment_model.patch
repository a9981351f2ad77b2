--- a/model/edc_top_model_pkg.sv
+++ b/model/edc_top_model_pkg.sv
@@ -5,6 +5,9 @@
   localparam int SEGMENTS = 32;
   localparam int PATTERN_WORDS = 2048;
 
+  // A segment with this loop count plays until playback is stopped.
+  localparam bit [15:0] ENDLESS_LOOPS = 16'hffff;
+
   // OPCODES
   localparam bit [3:0] OP_REG_WRITE  = 4'd1;
   localparam bit [3:0] OP_REG_READ   = 4'd2;
@@ -476,7 +479,7 @@
         return;
       end
       offset = 0;
-      if (play < int'(loops)) begin
+      if (loops == ENDLESS_LOOPS || play < int'(loops)) begin
         play++;
         return;
       end
@@ -486,11 +489,13 @@
 
   endclass
 
-  // Words of one full playback without wrap, for checks that walk it ahead of time.
+  // Words of one full playback without wrap, for checks that walk it ahead of
+  // time, or -1 where an endless segment keeps it from ending.
   function automatic longint play_length(edc_top_model regs);
     longint total;
     total = 0;
     for (int i = 0; i <= int'(regs.seq_last); i++) begin
+      if (regs.seg_loops[i] == ENDLESS_LOOPS) return -1;
       total += (longint'(regs.seg_length[i]) + 1) * (longint'(regs.seg_loops[i]) + 1);
     end
     return total;
