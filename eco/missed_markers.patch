Lock loss cut only for a lane whose marker miss flag is clear: a lane that
leaves LOCKED through missed markers wrote its frame whole before its fall,
and any marker that it takes again starts a frame behind those rows, so its
empty head cuts no set. A reset or a disable clears the flag with the lock
flag. Applied with patch -p1 after the lock loss patch, to the copy of rtl/
and tb/.

diff -ruN a/rtl/ilv_frame_ctrl.sv b/rtl/ilv_frame_ctrl.sv
--- a/rtl/ilv_frame_ctrl.sv	2026-12-25 10:49:37.508054165 +0000
+++ b/rtl/ilv_frame_ctrl.sv	2026-12-25 10:59:34.913776693 +0000
@@ -9,6 +9,7 @@
   input  logic [3:0] row_first,
   output logic [3:0] row_pop,
   input  logic [3:0] locked,
+  input  logic [3:0] marker_miss,
 
   output logic       write_enable,
   output logic       write_set,
@@ -141,11 +142,22 @@
   // taken only once the settle count has run out. A lane that stops writes
   // no row after its fall until a new row_first, and LOSS_DELAY cycles after
   // the fall every row that it wrote before the fall has reached its head.
-  // From then on, the lane is marked lost until its head is seen empty: an
-  // empty head in WRITE means the lane can no longer complete the set, which
-  // is cut. While its head holds rows, the set waits for the other lanes,
-  // whose rows of the same frame follow within the skew, so a frame that
-  // every lane wrote whole is delivered at any rate.
+  // From then on, the lane is marked lost until its head is seen empty.
+  //
+  // A lane that leaves LOCKED through missed markers falls at an expected
+  // marker position, after the last row of a frame that it wrote whole, and
+  // its sticky marker miss flag is set by then. It completes its set with
+  // the rows that it wrote before the fall, and a marker that it takes
+  // again, however soon, starts a frame behind them, whose set may be open
+  // when its head is first seen empty. A lane that is reset or disabled
+  // drops both flags together, and the flags share the synchronizer, so
+  // LOSS_DELAY cycles after the fall the miss flag tells the two apart: only
+  // a lost lane whose miss flag is clear cuts.
+  //
+  // Such a lane's empty head in WRITE means that it can no longer complete
+  // the set, which is cut. While its head holds rows, the set waits for the
+  // other lanes, whose rows of the same frame follow within the skew, so a
+  // frame that every lane wrote whole is delivered at any rate.
   logic [3:0] locked_prev;
   logic [2:0] settle_count;
   logic [2:0] loss_count;
@@ -153,7 +165,7 @@
 
   assign lock_fall    = {4{settle_count == SETTLE_LAST}} & locked_prev & ~locked;
   assign loss_settled = (loss_count == 3'd0);
-  assign loss_cut     = loss_settled & |(lost & ~row_valid);
+  assign loss_cut     = loss_settled & |(lost & ~marker_miss & ~row_valid);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/ilv_top.sv b/rtl/ilv_top.sv
--- a/rtl/ilv_top.sv	2026-12-25 10:49:37.505931330 +0000
+++ b/rtl/ilv_top.sv	2026-12-25 10:49:41.924406046 +0000
@@ -307,6 +307,7 @@
     .row_first     (row_first),
     .row_pop       (row_pop),
     .locked        (locked_sync),
+    .marker_miss   (marker_miss_sync),
     .write_enable  (write_enable),
     .write_set     (write_set),
     .write_row     (write_row),
