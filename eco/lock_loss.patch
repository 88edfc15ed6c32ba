Lock loss cut after a lane that leads: a lane whose lock flag fell is cut
only once its head is empty, so the rows of the other lanes that follow
within the skew still complete the frame. Applied with patch -p1 after the
frame pairing patch, to the copy of rtl/ and tb/.

--- a/rtl/ilv_frame_ctrl.sv	2026-12-25 07:04:08.787792033 +0000
+++ b/rtl/ilv_frame_ctrl.sv	2026-12-25 07:04:08.790170087 +0000
@@ -56,6 +56,8 @@
   logic [3:0] flushing;
   logic [3:0] present;
   logic [3:0] stale;
+  logic [3:0] lost;
+  logic       loss_settled;
   logic       loss_cut;
   logic [3:0] waiting;
   logic       all_waiting;
@@ -83,11 +85,12 @@
 
   assign open_now       = aligning & all_waiting & target_free;
   assign expire_now     = aligning & window_expired & ~all_waiting;
-  assign write_now      = ~aligning & all_valid & ~any_first & ~loss_cut;
+  assign write_now      = ~aligning & all_valid & ~any_first;
 
-  // A row_first at any head, or a lane that lost its lock, ends the set even
-  // while another head is empty. Waiting longer would let the other lanes
-  // fill and drop rows behind a row_first that later pairs as if it were new.
+  // A row_first at any head, or the empty head of a lane that lost its lock,
+  // ends the set even while other heads hold rows. Waiting longer would let
+  // the other lanes fill and drop rows behind a row_first that later pairs
+  // as if it were new.
   assign cut_now        = ~aligning & (any_first | loss_cut);
 
   assign row_pop = (row_valid & {4{write_now | open_now}})
@@ -135,30 +138,38 @@
   // --------------------------------------------------------------------------
   // The lock flags come from the clk_cfg synchronizers, which hold unknown
   // values until clk_cfg has run two cycles after a joint reset, so a fall is
-  // taken only once the settle count has run out. The set is cut LOSS_DELAY
-  // cycles after the fall, by when the rows that the lane wrote before it
-  // have reached the head.
+  // taken only once the settle count has run out. A lane that stops writes
+  // no row after its fall until a new row_first, and LOSS_DELAY cycles after
+  // the fall every row that it wrote before the fall has reached its head.
+  // From then on, the lane is marked lost until its head is seen empty: an
+  // empty head in WRITE means the lane can no longer complete the set, which
+  // is cut. While its head holds rows, the set waits for the other lanes,
+  // whose rows of the same frame follow within the skew, so a frame that
+  // every lane wrote whole is delivered at any rate.
   logic [3:0] locked_prev;
   logic [2:0] settle_count;
   logic [2:0] loss_count;
-  logic       lock_lost;
+  logic [3:0] lock_fall;
 
-  assign lock_lost = (settle_count == SETTLE_LAST) & |(locked_prev & ~locked);
-  assign loss_cut  = (loss_count == 3'd1);
+  assign lock_fall    = {4{settle_count == SETTLE_LAST}} & locked_prev & ~locked;
+  assign loss_settled = (loss_count == 3'd0);
+  assign loss_cut     = loss_settled & |(lost & ~row_valid);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       locked_prev  <= 4'd0;
       settle_count <= 3'd0;
       loss_count   <= 3'd0;
+      lost         <= 4'd0;
     end else begin
       locked_prev <= locked;
       if (settle_count != SETTLE_LAST)
         settle_count <= settle_count + 3'd1;
-      if (lock_lost)
-        loss_count <= LOSS_DELAY;
+      if (|lock_fall)
+        loss_count <= LOSS_DELAY - 3'd1;
       else if (loss_count != 3'd0)
         loss_count <= loss_count - 3'd1;
+      lost <= (lost & ~({4{loss_settled}} & ~row_valid)) | lock_fall;
     end
   end
 
