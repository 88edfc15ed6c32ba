Release 1.1 of the top: CTRL.clear_counters and ID version 2.
Applied with patch -p1 to a copy of rtl/ and tb/ under the ECO's build folder.

diff -ru a/rtl/ilv_event_counters.sv b/rtl/ilv_event_counters.sv
--- a/rtl/ilv_event_counters.sv
+++ b/rtl/ilv_event_counters.sv
@@ -8,6 +8,7 @@
   input  logic        frame_done,
   input  logic        align_error,
   input  logic        incomplete,
+  input  logic        clear,
 
   output logic [31:0] frame_count,
   output logic [15:0] align_errors,
@@ -23,6 +24,10 @@
   // Each increment is prepared a cycle ahead, so the adders have a whole cycle,
   // and the frame count is split into halves with a carry from the low one.
   // Events of one kind are never in consecutive cycles.
+  // The clear comes from the clk_cfg register file and lasts two cycles, so
+  // the prepared increments are rebuilt from the cleared counts before the
+  // first event that is counted again. An event in a cycle of the clear is
+  // not counted.
   logic [15:0] frame_low_next;
   logic [15:0] frame_high_next;
   logic        frame_low_full;
@@ -38,7 +43,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || clear) begin
       frame_count       <= '0;
       align_errors      <= '0;
       incomplete_frames <= '0;
@@ -87,5 +92,6 @@
   // Assertions
   // --------------------------------------------------------------------------
   assert property (@(posedge clk) disable iff (!rst_n) (pulse & pulse_delayed) == 3'd0);
+  assert property (@(posedge clk) disable iff (!rst_n) $rose(clear) |=> clear);
 
 endmodule
diff -ru a/rtl/ilv_regfile.sv b/rtl/ilv_regfile.sv
--- a/rtl/ilv_regfile.sv
+++ b/rtl/ilv_regfile.sv
@@ -34,6 +34,7 @@
   output logic [3:0][31:0]     lane_marker,
   output logic [3:0][4:0]      lane_tolerance,
   output logic                 shuffle_identity,
+  output logic                 clear_counters,
 
   // Status, synchronized or from clk_core
   input  logic [3:0]           lane_locked,
@@ -64,7 +65,7 @@
   localparam logic [1:0]  LANE_MARKER     = 2'd1;
   localparam logic [1:0]  LANE_STATUS     = 2'd2;
 
-  localparam logic [31:0] ID_VALUE        = 32'h494C_5601;
+  localparam logic [31:0] ID_VALUE        = 32'h494C_5602;
   localparam logic [31:0] MARKER_RESET    = 32'hB2E1_4D3C;
 
   // --------------------------------------------------------------------------
@@ -154,6 +155,12 @@
     end
   end
 
+  // A write of 1 to CTRL bit 1 clears the counters. The strobe is decoded
+  // from the held write, so it is high for the one clk_cfg cycle of
+  // write_now, which spans two clk_core cycles; the bit itself is not
+  // stored and reads 0.
+  assign clear_counters = write_now & write_strobe[0] & (write_address == ADDR_CTRL) & write_data[1];
+
   // --------------------------------------------------------------------------
   // Lane registers
   // --------------------------------------------------------------------------
diff -ru a/rtl/ilv_top.sv b/rtl/ilv_top.sv
--- a/rtl/ilv_top.sv
+++ b/rtl/ilv_top.sv
@@ -618,6 +618,7 @@
   logic        frame_done_event;
   logic        align_error_event;
   logic        incomplete_event;
+  logic        clear_counters;
 
   ilv_event_counters u_event_counters (
     .clk               (core_clock),
@@ -625,6 +626,7 @@
     .frame_done        (fec_last),
     .align_error       (align_error),
     .incomplete        (incomplete),
+    .clear             (clear_counters),
     .frame_count       (frame_count),
     .align_errors      (align_errors),
     .incomplete_frames (incomplete_frames),
@@ -662,6 +664,7 @@
     .lane_marker       (lane_marker),
     .lane_tolerance    (lane_tolerance),
     .shuffle_identity  (shuffle_identity),
+    .clear_counters    (clear_counters),
     .lane_locked       (locked_sync),
     .lane_overflow     (overflow_sync),
     .lane_marker_miss  (marker_miss_sync),
