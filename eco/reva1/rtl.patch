--- a/rtl/dme_packer.sv
+++ b/rtl/dme_packer.sv
@@ -3,6 +3,8 @@
 // packs the lane's chunks LSB first into 256-bit words and pads the block with zero
 // words. The output buffer is a FIFO of words in one single-port SRAM whose port
 // gives reads priority, and a two-word prefetch feeds the north beat register.
+// Blocks leave in the order their headers are written, so each header carries the
+// count of headers written before it as the block's sequence number.
 module dme_packer
   import dme_pkg::*;
 #(
@@ -174,7 +176,10 @@
     end
   end
 
-  assign header_word = block_error_q ? error_header(block_err_q) : block_header(block_hdr_q);
+  logic [3:0] sequence_q;
+
+  assign header_word = (block_error_q ? error_header(block_err_q) : block_header(block_hdr_q))
+                       | {208'd0, sequence_q, 44'd0};
 
   // granted lane's chunk
   logic offer_valid;
@@ -336,6 +341,26 @@
 
   assign emit_ready = !wr_valid_q || write_go;
 
+  // block sequence number
+  // emit_ready is always high in the header state, so a header takes one
+  // cycle and the count follows the state alone. The assertion below holds
+  // the bench to that.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sequence_q <= '0;
+    end else if (state_q == STATE_HEAD) begin
+      sequence_q <= sequence_q + 4'd1;
+    end
+  end
+
+`ifndef SYNTHESIS
+  property header_one_cycle;
+    @(posedge clk) disable iff (rst) (state_q == STATE_HEAD) |-> emit_ready;
+  endproperty
+  assert property (header_one_cycle)
+    else $error("packer: header held with the write register full");
+`endif
+
   always_comb begin
     emit = 1'b0;
     emit_word = merged;
