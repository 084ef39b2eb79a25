diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -12,6 +12,10 @@
 requests meet on one resource. The function behind the fields is in the
 specification.
 
+This is the interface of revision A1. It differs from revision A only in
+bits 47:44 of every north block header, which carry the block's sequence
+number (section Block sequence number). Revision A sends them as 0.
+
 Ports
 -----
 
@@ -132,7 +136,7 @@
 39:38      edge 0        edge status
 41:40      edge 1        edge status
 43:42      edge 2        edge status
-47:44      reserved      0
+47:44      sequence      the block's sequence number
 68:48      total D       total error of format D
 89:69      total W       total error of format W
 255:90     reserved      0
@@ -154,7 +158,9 @@
 34:32      code          error code (table below)
 39:36      type          the packet's type field as received
 42:40      level         the packet's level field as received
-255:43     reserved      0
+43         reserved      0
+47:44      sequence      the block's sequence number
+255:48     reserved      0
 =========  ============  ===================================================
 
 ======  ==========  ============================================================
@@ -172,6 +178,33 @@
 A refused packet is skipped by its beat count, so the next header is found
 whatever the payload held.
 
+Block sequence number
+~~~~~~~~~~~~~~~~~~~~~
+
+Every block header, encoded or error, carries the block's sequence number in
+bits 47:44. It is the count of blocks sent on the north port since reset,
+error blocks included, modulo 16. The first block after reset carries 0, and
+the count wraps from 15 to 0. A driver that reads any number other than the
+previous one plus 1 (modulo 16) has lost a block or seen one twice.
+
+Blocks are numbered in the order in which they leave, which is their
+completion order and not the order of their packets in the south stream.
+Tags match blocks with packets. Some examples:
+
+- The first three blocks after reset carry 0, 1 and 2, and the 16th and 17th
+  carry 15 and 0.
+- The first two packets after reset are a level-5 triangle (tag 7) and a
+  packet of unknown type (tag 8). The error block for tag 8 leaves first and
+  carries 0, and the block for tag 7 follows once its encoding ends and
+  carries 1.
+- A header beat held on ``n_data`` by ``n_ready`` keeps its number, and the
+  next block carries the next number.
+- A reset starts the count again, whether it comes between blocks (after the
+  blocks numbered 0 to 4, say) or during a block (after the header beat of
+  the block numbered 5). The rest of a block cut short by the reset is lost,
+  as is every block still in the packer, and the first block after the reset
+  carries 0.
+
 Where requests meet
 -------------------
 
@@ -217,5 +250,6 @@
 ``n_valid`` are low from the edge after ``rst_n`` is first sampled low until
 the block has left reset. A beat can first transfer at the fourth edge after
 the first edge that samples ``rst_n`` high, and ``s_ready`` is high for that
-edge. Blocks and triangles in flight are lost, the edge slots are emptied and
-the configuration returns to its reset values.
+edge. Blocks and triangles in flight are lost, the edge slots are emptied,
+the configuration returns to its reset values and the block sequence count
+starts again at 0.
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -13,6 +13,14 @@
 the testbench are written from. Port, packet and register tables are in the
 interface document.
 
+This copy describes revision A1, a metal-only ECO of revision A's routed
+layout. Revision A1 puts a block sequence number in bits 47:44 of every north
+block header, where revision A sends 0, and counts it in a 4-bit register of
+the packer (section Bit packer). Its function, ports and cycle behavior are
+otherwise revision A's, and so are its outline, cells and timing budgets,
+because only the metal layers change. Revision B and the 1.15 GHz grade keep
+revision A's RTL, so their header bits 47:44 stay 0.
+
 Function
 --------
 
@@ -263,6 +271,11 @@
 on the north port is free. A block's beats are never interleaved with
 another's.
 
+Every block header, encoded or error, carries a sequence number in bits
+47:44, so that a driver can find a block that was lost or repeated. The
+interface document defines it and gives examples (section Block sequence
+number).
+
 Edge slots
 ----------
 
@@ -320,8 +333,9 @@
 A beat can first transfer at the fourth edge after the first edge that
 samples ``rst_n`` high, and ``s_ready`` is high for that edge. A sender may
 hold ``s_valid`` high through reset and will see ``s_ready`` rise when the
-block can take the beat. Triangles in flight at a reset are lost, and the
-configuration returns to its reset values.
+block can take the beat. Triangles in flight at a reset are lost, the
+configuration returns to its reset values and the block sequence count
+returns to 0.
 
 There are two modes. In mode func, ``test_mode`` and ``scan_en`` are 0 and
 ``clk`` runs at 0.952 ns. In mode shift, ``test_mode`` and ``scan_en`` are 1
@@ -343,8 +357,8 @@
 encode lanes       dme_lane            grid buffer, two candidate stores, 8 quantizers,
                                        64 error sums, winner select, drain
 edge table         dme_edge_table      two banks, request arbiter, registered return bus
-bit packer         dme_packer          lane and error arbiter, block assembly, output
-                                       buffer, north skid buffer
+bit packer         dme_packer          lane and error arbiter, block assembly, block
+                                       sequence count, output buffer, north skid buffer
 =================  ==================  ==================================================
 
 The top, ``parowan_dme``, has the parameter ``LANES`` (3 to 8). SRAMs and clock
@@ -497,6 +511,25 @@
 header, so it holds 7 W blocks. The north skid buffer sends each word as two
 beats.
 
+Revision A1 adds one register to the packer, the block sequence count:
+
+==============  =====  ===========  ==================================================
+register        width  reset value  meaning
+==============  =====  ===========  ==================================================
+``sequence_q``  4      0            the number that the next header word carries in
+                                    bits 47:44. It rises by 1, wrapping from 15 to 0,
+                                    in the cycle in which a header word is taken into
+                                    the output buffer's write register.
+==============  =====  ===========  ==================================================
+
+Blocks leave the output buffer in the order in which their header words were
+written, so each block's number is its place on the north port, modulo 16.
+The count stays on the ungated clock, like the packer's other control
+registers, so that reset always reaches it. The header state lasts one cycle,
+because the write register is always free then (an assertion in the packer
+holds every bench run to that), so the count follows the state alone. A block
+held in the buffer by ``n_ready`` keeps its number.
+
 Lane pipeline and budget
 ------------------------
 
