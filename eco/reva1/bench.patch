--- a/tb/parowan_dme_tb.sv
+++ b/tb/parowan_dme_tb.sv
@@ -22,6 +22,7 @@
 
   // block header fields
   localparam logic [3:0] KIND_BLOCK = 4'd1;
+  localparam logic [255:0] SEQUENCE_BITS = 256'hf << 44;
 
   // table sizes
   localparam int STIM_DEPTH = 16384;
@@ -129,6 +130,7 @@
   bit half;
   int word_count;
   int words_needed;
+  logic [3:0] block_sequence;
   int unsigned first_beat_cycle;
   logic [255:0] got [16];
 
@@ -183,8 +185,8 @@
       segment_seen[s] = 0;
     end
     if (test_name != "") begin
-      $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
-      $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_words);
+      $readmemh({"build/reva1/cases/", test_name, ".stim.hex"}, stim);
+      $readmemh({"build/reva1/cases/", test_name, ".expect.hex"}, expect_words);
     end
     stim_count = int'(stim[0][31:0]);
     exp_blocks = int'(expect_words[0][31:0]);
@@ -339,7 +341,7 @@
     load_case();
     south_random = 32'h9e37_79b9 ^ seed;
     if (!loaded) begin
-      stop_failed("no case: give +test=NAME with tests/cases/NAME.stim.hex and NAME.expect.hex");
+      stop_failed("no case: give +test=NAME with build/reva1/cases/NAME.stim.hex and NAME.expect.hex");
     end
     if (stim[1][131:128] != OP_RESET) begin
       stop_failed("the stimulus does not begin with a reset");
@@ -459,8 +461,19 @@
 
   // north monitor and checks
 
+  // The model leaves a header's sequence number at 0, because the order of
+  // blocks on the port is free, so the bench counts the blocks itself.
+  task automatic check_sequence(input logic [127:0] beat);
+    if (beat[47:44] !== block_sequence) begin
+      report_error($sformatf("block tag %06h has sequence number %0d, expected %0d from the blocks taken since reset",
+                             beat[31:8], beat[47:44], block_sequence));
+    end
+    block_sequence++;
+  endtask
+
   task automatic check_block();
     logic [23:0] tag;
+    logic [255:0] ignored;
     int found;
     int other;
     tag = got[0][31:8];
@@ -497,7 +510,8 @@
       return;
     end
     for (int w = 0; w < word_count; w++) begin
-      if (got[w] !== expect_words[exp_start[found] + w]) begin
+      ignored = w == 0 ? SEQUENCE_BITS : '0;
+      if ((got[w] & ~ignored) !== (expect_words[exp_start[found] + w] & ~ignored)) begin
         report_error($sformatf("block tag %06h word %0d:\n  expected %064h\n  received %064h",
                                tag, w, expect_words[exp_start[found] + w], got[w]));
       end
@@ -537,6 +551,7 @@
     half = 1'b0;
     word_count = 0;
     words_needed = 0;
+    block_sequence = '0;
     first_beat_cycle = 0;
     north_seed = 1;
     void'($value$plusargs("seed=%d", north_seed));
@@ -583,6 +598,7 @@
         end
         half = 1'b0;
         word_count = 0;
+        block_sequence = '0;
       end
       in_reset = 1'b1;
       reset_seen = 1'b1;
@@ -603,6 +619,7 @@
       if (!half) begin
         if (word_count == 0) begin
           first_beat_cycle = cycle;
+          check_sequence(n_data);
         end
         low_beat = n_data;
         half = 1'b1;
