Frame pairing after a lane stops: a row_first at any head, or a lane that
lost its lock, cuts the open set, and lanes held while it waited are flushed.
Applied with patch -p1 after the freeze patch, to the copy of rtl/ and tb/.

diff -ruN a/rtl/ilv_frame_ctrl.sv b/rtl/ilv_frame_ctrl.sv
--- a/rtl/ilv_frame_ctrl.sv	2026-12-25 02:27:07.801720908 +0000
+++ b/rtl/ilv_frame_ctrl.sv	2026-12-25 02:29:45.644940462 +0000
@@ -8,6 +8,7 @@
   input  logic [3:0] row_valid,
   input  logic [3:0] row_first,
   output logic [3:0] row_pop,
+  input  logic [3:0] locked,
 
   output logic       write_enable,
   output logic       write_set,
@@ -37,6 +38,9 @@
   } set_state_t;
 
   localparam logic [3:0] WINDOW_LAST = 4'd10;
+  localparam logic [2:0] SETTLE_LAST = 3'd7;
+  localparam logic [2:0] LOSS_DELAY  = 3'd6;
+  localparam logic [1:0] HELD_LIMIT  = 2'd2;
 
   frame_state_t state;
   set_state_t   set_state [2];
@@ -49,6 +53,10 @@
   // --------------------------------------------------------------------------
   // The lane row outputs arrive late in the cycle, so everything below except
   // the final AND-OR terms comes from registers.
+  logic [3:0] flushing;
+  logic [3:0] present;
+  logic [3:0] stale;
+  logic       loss_cut;
   logic [3:0] waiting;
   logic       all_waiting;
   logic       any_waiting;
@@ -59,27 +67,33 @@
   logic       open_now;
   logic       expire_now;
   logic       write_now;
-  logic       incomplete_now;
+  logic       cut_now;
   logic       last_row;
 
   assign aligning    = (state == ALIGN);
   assign target_free = (set_state[write_set] == FREE);
   assign last_row    = (row_count == 8'd255);
 
-  assign waiting     = row_valid & row_first;
+  assign present     = row_valid & ~flushing;
+  assign waiting     = present & row_first;
   assign all_waiting = &waiting;
   assign any_waiting = |waiting;
   assign all_valid   = &row_valid;
-  assign any_first   = |row_first;
+  assign any_first   = |waiting;
 
   assign open_now       = aligning & all_waiting & target_free;
   assign expire_now     = aligning & window_expired & ~all_waiting;
-  assign write_now      = ~aligning & all_valid & ~any_first;
-  assign incomplete_now = ~aligning & all_valid & any_first;
+  assign write_now      = ~aligning & all_valid & ~any_first & ~loss_cut;
+
+  // A row_first at any head, or a lane that lost its lock, ends the set even
+  // while another head is empty. Waiting longer would let the other lanes
+  // fill and drop rows behind a row_first that later pairs as if it were new.
+  assign cut_now        = ~aligning & (any_first | loss_cut);
 
   assign row_pop = (row_valid & {4{write_now | open_now}})
                  | (row_valid & ~row_first & {4{aligning}})
-                 | (waiting & {4{expire_now}});
+                 | (waiting & {4{expire_now}})
+                 | (row_valid & flushing);
 
   // --------------------------------------------------------------------------
   // Row write request
@@ -88,7 +102,7 @@
   assign write_row    = row_count;
   assign read_start   = write_now & last_row;
   assign align_error  = expire_now;
-  assign incomplete   = incomplete_now;
+  assign incomplete   = cut_now;
 
   assign set_reading[0] = (set_state[0] == READING);
   assign set_reading[1] = (set_state[1] == READING);
@@ -110,13 +124,77 @@
       row_count <= 8'd0;
     end else if (write_now) begin
       row_count <= row_count + 8'd1;
-    end else if (incomplete_now) begin
+    end else if (cut_now) begin
       state     <= ALIGN;
       row_count <= 8'd0;
     end
   end
 
   // --------------------------------------------------------------------------
+  // Lock loss
+  // --------------------------------------------------------------------------
+  // The lock flags come from the clk_cfg synchronizers, which hold unknown
+  // values until clk_cfg has run two cycles after a joint reset, so a fall is
+  // taken only once the settle count has run out. The set is cut LOSS_DELAY
+  // cycles after the fall, by when the rows that the lane wrote before it
+  // have reached the head.
+  logic [3:0] locked_prev;
+  logic [2:0] settle_count;
+  logic [2:0] loss_count;
+  logic       lock_lost;
+
+  assign lock_lost = (settle_count == SETTLE_LAST) & |(locked_prev & ~locked);
+  assign loss_cut  = (loss_count == 3'd1);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      locked_prev  <= 4'd0;
+      settle_count <= 3'd0;
+      loss_count   <= 3'd0;
+    end else begin
+      locked_prev <= locked;
+      if (settle_count != SETTLE_LAST)
+        settle_count <= settle_count + 3'd1;
+      if (lock_lost)
+        loss_count <= LOSS_DELAY;
+      else if (loss_count != 3'd0)
+        loss_count <= loss_count - 3'd1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Held lanes
+  // --------------------------------------------------------------------------
+  // A lane whose valid head has waited in WRITE may have dropped rows at its
+  // full FIFO. When the set is cut, such a lane is flushed, row_first
+  // included, until its head is seen empty, so that no row written before or
+  // during the drop starts a frame.
+  logic [1:0] held_count [4];
+
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      if (!rst_n || aligning || !row_valid[lane] || row_pop[lane]) begin
+        held_count[lane] <= 2'd0;
+      end else if (held_count[lane] != HELD_LIMIT) begin
+        held_count[lane] <= held_count[lane] + 2'd1;
+      end
+    end
+  end
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++)
+      stale[lane] = (held_count[lane] == HELD_LIMIT);
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flushing <= 4'd0;
+    end else begin
+      flushing <= (flushing & row_valid) | (stale & {4{cut_now}});
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Alignment window
   // --------------------------------------------------------------------------
   // The window runs only while some but not all lanes wait at row_first. With
@@ -153,7 +231,7 @@
           set_state[set] <= FILLING;
         end else if (read_start) begin
           set_state[set] <= READING;
-        end else if (incomplete_now) begin
+        end else if (cut_now) begin
           set_state[set] <= FREE;
         end
       end
diff -ruN a/rtl/ilv_top.sv b/rtl/ilv_top.sv
--- a/rtl/ilv_top.sv	2026-12-25 02:27:07.813930633 +0000
+++ b/rtl/ilv_top.sv	2026-12-25 02:29:45.645337656 +0000
@@ -306,6 +306,7 @@
     .row_valid     (row_valid),
     .row_first     (row_first),
     .row_pop       (row_pop),
+    .locked        (locked_sync),
     .write_enable  (write_enable),
     .write_set     (write_set),
     .write_row     (write_row),
