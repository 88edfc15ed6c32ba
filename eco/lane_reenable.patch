A lost lane's mark also ends, once the lane is enabled, when a set is
completed or a row_first reaches the lane's head in WRITE: a lane enabled
again may take a marker before its head has been seen empty, and its new
rows then follow its rows from before the fall without a gap. Applied with
patch -p1 after the missed markers patch, to the copy of rtl/ and tb/.

diff -ruN a/rtl/ilv_frame_ctrl.sv b/rtl/ilv_frame_ctrl.sv
--- a/rtl/ilv_frame_ctrl.sv	2026-12-25 21:50:42.838284202 +0000
+++ b/rtl/ilv_frame_ctrl.sv	2026-12-25 21:50:55.694089942 +0000
@@ -10,6 +10,7 @@
   output logic [3:0] row_pop,
   input  logic [3:0] locked,
   input  logic [3:0] marker_miss,
+  input  logic [3:0] enabled,
 
   output logic       write_enable,
   output logic       write_set,
@@ -142,7 +143,13 @@
   // taken only once the settle count has run out. A lane that stops writes
   // no row after its fall until a new row_first, and LOSS_DELAY cycles after
   // the fall every row that it wrote before the fall has reached its head.
-  // From then on, the lane is marked lost until its head is seen empty.
+  // From then on, the lane is marked lost until its head is seen empty, or,
+  // while the lane is enabled, until a set is completed or a row_first
+  // reaches its head in WRITE, by which time its rows of the frame being
+  // written have left. A lane enabled again may take a marker before its
+  // head is seen empty, and its new rows then follow the old ones without a
+  // gap. A lane still disabled keeps the mark until its head is empty, since
+  // no row follows the ones that it holds.
   //
   // A lane that leaves LOCKED through missed markers falls at an expected
   // marker position, after the last row of a frame that it wrote whole, and
@@ -162,10 +169,12 @@
   logic [2:0] settle_count;
   logic [2:0] loss_count;
   logic [3:0] lock_fall;
+  logic [3:0] rows_left;
 
   assign lock_fall    = {4{settle_count == SETTLE_LAST}} & locked_prev & ~locked;
   assign loss_settled = (loss_count == 3'd0);
   assign loss_cut     = loss_settled & |(lost & ~marker_miss & ~row_valid);
+  assign rows_left    = {4{loss_settled}} & (~row_valid | (enabled & ({4{read_start}} | (waiting & {4{~aligning}}))));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -181,7 +190,7 @@
         loss_count <= LOSS_DELAY - 3'd1;
       else if (loss_count != 3'd0)
         loss_count <= loss_count - 3'd1;
-      lost <= (lost & ~({4{loss_settled}} & ~row_valid)) | lock_fall;
+      lost <= (lost & ~rows_left) | lock_fall;
     end
   end
 
diff -ruN a/rtl/ilv_top.sv b/rtl/ilv_top.sv
--- a/rtl/ilv_top.sv	2026-12-25 21:50:42.838505698 +0000
+++ b/rtl/ilv_top.sv	2026-12-25 21:50:42.842209289 +0000
@@ -308,6 +308,7 @@
     .row_pop       (row_pop),
     .locked        (locked_sync),
     .marker_miss   (marker_miss_sync),
+    .enabled       (lane_enable),
     .write_enable  (write_enable),
     .write_set     (write_set),
     .write_row     (write_row),
