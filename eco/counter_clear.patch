Release 1.1 of the top: CTRL.clear_counters and ID version 2.
Applied with patch -p1 to a copy of rtl/ and tb/ under the ECO's build folder.

diff -ruN a/rtl/ilv_event_counters.sv b/rtl/ilv_event_counters.sv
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
+  // The clear comes from the clk_cfg register file and lasts two cycles in
+  // the functional modes, so the prepared increments are rebuilt from the
+  // cleared counts before the first event that is counted again. An event in
+  // a cycle of the clear is not counted.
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
diff -ruN a/rtl/ilv_regfile.sv b/rtl/ilv_regfile.sv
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
diff -ruN a/rtl/ilv_top.sv b/rtl/ilv_top.sv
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
@@ -633,6 +635,11 @@
     .incomplete_event  (incomplete_event)
   );
 
+  // The clear spans one clk_cfg cycle, two clk_core cycles, except in test
+  // mode, where both clocks are scan_clk
+  assert property (@(posedge core_clock) disable iff (!core_reset_n || test_mode)
+                   $rose(clear_counters) |=> clear_counters);
+
   ilv_regfile u_regfile (
     .clk               (cfg_clock),
     .rst_n             (cfg_reset_n),
@@ -662,6 +669,7 @@
     .lane_marker       (lane_marker),
     .lane_tolerance    (lane_tolerance),
     .shuffle_identity  (shuffle_identity),
+    .clear_counters    (clear_counters),
     .lane_locked       (locked_sync),
     .lane_overflow     (overflow_sync),
     .lane_marker_miss  (marker_miss_sync),
diff -ruN a/tb/ilv_model_pkg.sv b/tb/ilv_model_pkg.sv
--- a/tb/ilv_model_pkg.sv
+++ b/tb/ilv_model_pkg.sv
@@ -31,7 +31,9 @@
   localparam bit [11:0] REG_LANE_MARKER       = 12'h004;
   localparam bit [11:0] REG_LANE_STATUS       = 12'h008;
 
-  localparam bit [31:0] ID_VALUE              = 32'h494C_5601;
+  localparam bit [31:0] ID_VALUE              = 32'h494C_5602;
+  localparam bit [31:0] CTRL_SHUFFLE          = 32'h0000_0001;
+  localparam bit [31:0] CTRL_CLEAR            = 32'h0000_0002;
   localparam bit [31:0] LANE_CTRL_MASK        = 32'h001F_7FFF;
   localparam bit [31:0] LANE_CTRL_RESET       = 32'h0002_7208;
   localparam bit [31:0] LANE_MARKER_RESET     = 32'hB2E1_4D3C;
diff -ruN a/tb/ilv_tb.sv b/tb/ilv_tb.sv
--- a/tb/ilv_tb.sv
+++ b/tb/ilv_tb.sv
@@ -1090,7 +1090,7 @@
 
   // Held until the lane's stream has driven the given beat. Beats captured
   // from the eighth lane clock edge after release on must be taken.
-  task automatic pulse_lane_reset(int lane, int release_frame, int release_index);
+  task automatic pulse_lane_reset(int lane, int release_frame, int release_index, bit read_status = 1'b1);
     realtime release_time;
     realtime period;
     period = lane_domain[lane] ? LB_PERIOD : HB_PERIOD;
@@ -1102,7 +1102,8 @@
     frames.clear_overflow(lane);
     frames.hold_fifo(lane, 1'b1);
     wait_core(4);
-    axi_expect(lane_register(lane, REG_LANE_STATUS), 0, 32'h7, "LANE_STATUS in lane reset");
+    if (read_status)
+      axi_expect(lane_register(lane, REG_LANE_STATUS), 0, 32'h7, "LANE_STATUS in lane reset");
     if (lane_reached(lane, release_frame, release_index))
       fail("lane reset released later than planned");
     wait_lane(lane, release_frame, release_index);
@@ -1926,13 +1927,632 @@
   endtask
 
   // ==========================================================================
+  // Counter clear
+  // ==========================================================================
+  // Traffic restarts from reset every REPLAY_CYCLES core cycles, which is
+  // exactly 1,000 clk_hb periods, so every core event of a period repeats at
+  // the same core edge. The count is odd, and core_rst_n alone does not stop
+  // clk_cfg, so clk_cfg changes phase from one period to the next. Alignment
+  // errors and incomplete sets are seen only through cfg_irq, which places
+  // them within one clk_cfg cycle, and the two phases together give their
+  // exact core edge.
+  localparam int REPLAY_CYCLES  = 1111;
+  localparam int REPLAY_PERIODS = 9;
+  localparam int RELEASE_CYCLES = 40;
+  localparam int STREAM_CYCLES  = 60;
+  localparam int SETTLE_CYCLES  = 760;
+  localparam bit [31:0] CLEAR_MARKER = 32'hB2E1_4D3E;
+
+  realtime replay_origin = 0.0;
+  realtime period_start  = 0.0;
+  realtime frame_first_edges [$];
+  realtime frame_done_edges [$];
+  realtime irq_rise_edges [$];
+  logic    irq_seen = 1'b0;
+
+  // Core edges that launch fec_first and count fec_last
+  always @(negedge clk_core)
+    if (checking && !core_in_reset && fec_valid === 1'b1) begin
+      if (fec_first === 1'b1)
+        frame_first_edges.push_back($realtime - core_period / 2.0);
+      if (fec_last === 1'b1)
+        frame_done_edges.push_back($realtime + core_period / 2.0);
+    end
+
+  // clk_cfg edge that raised cfg_irq
+  always @(negedge cfg_clk_o) begin
+    if (cfg_irq === 1'b1 && irq_seen !== 1'b1)
+      irq_rise_edges.push_back($realtime - core_period);
+    irq_seen = cfg_irq;
+  end
+
+  function automatic bit near(realtime first, realtime second);
+    return first - second < 0.01 && second - first < 0.01;
+  endfunction
+
+  function automatic bit is_cfg_edge(realtime edge_time);
+    longint cycles;
+    cycles = longint'((edge_time - last_cfg_edge) / core_period);
+    return cycles % 2 == 0;
+  endfunction
+
+  function automatic realtime next_cfg_edge(realtime after);
+    realtime edge_time;
+    edge_time = last_cfg_edge;
+    while (edge_time < after - 0.01)
+      edge_time += 2.0 * core_period;
+    return edge_time;
+  endfunction
+
+  function automatic int period_edge(realtime edge_time);
+    return int'((edge_time - period_start) / core_period);
+  endfunction
+
+  function automatic realtime edge_at(int number);
+    return period_start + real'(number) * core_period;
+  endfunction
+
+  function automatic int frames_after(realtime clear_edge);
+    int count;
+    count = 0;
+    foreach (frame_done_edges[i])
+      if (frame_done_edges[i] > clear_edge + 2.0 * core_period + 0.01)
+        count++;
+    return count;
+  endfunction
+
+  // Write whose address and data are accepted at chosen clk_cfg edges, with
+  // an optional read at its own edge. Each valid rises one clk_cfg cycle
+  // ahead of its edge, so a slave that is not ready there fails the access.
+  task automatic axi_aimed(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
+                           input realtime address_edge, input realtime data_edge,
+                           input bit do_read, input bit [11:0] read_address, input realtime read_edge,
+                           output bit [31:0] read_data, input string what);
+    realtime cfg_period;
+    realtime write_edge;
+    realtime first_edge;
+    realtime edge_time;
+    bit aw_done, w_done, b_done, ar_done, r_done;
+    bit aw_now, w_now, b_now, ar_now, r_now;
+    int cycles;
+
+    cfg_period = 2.0 * core_period;
+    write_edge = address_edge > data_edge ? address_edge : data_edge;
+    first_edge = address_edge < data_edge ? address_edge : data_edge;
+    if (do_read && read_edge < first_edge)
+      first_edge = read_edge;
+    read_data = '0;
+    if (!is_cfg_edge(address_edge) || !is_cfg_edge(data_edge) || (do_read && !is_cfg_edge(read_edge))) begin
+      fail($sformatf("%s: aimed edge is not a clk_cfg edge", what));
+      return;
+    end
+    if (first_edge - cfg_period < $realtime + 0.01) begin
+      fail($sformatf("%s: aimed edge %0.3f ns has passed", what, first_edge));
+      return;
+    end
+
+    do
+      @(posedge cfg_clk_o);
+    while ($realtime < first_edge - cfg_period - 0.01);
+    edge_time = $realtime;
+    aw_done = 1'b0;
+    w_done  = 1'b0;
+    b_done  = 1'b0;
+    ar_done = !do_read;
+    r_done  = !do_read;
+    cycles  = 0;
+
+    while (!(b_done && r_done) && cycles < AXI_TIMEOUT) begin
+      #(AXI_DELAY);
+      axi_awaddr  = address;
+      axi_wdata   = data;
+      axi_wstrb   = strobe;
+      axi_araddr  = read_address;
+      axi_awvalid = !aw_done && near(edge_time + cfg_period, address_edge);
+      axi_wvalid  = !w_done && near(edge_time + cfg_period, data_edge);
+      axi_arvalid = !ar_done && near(edge_time + cfg_period, read_edge);
+      axi_bready  = aw_done && w_done && !b_done;
+      axi_rready  = ar_done && !r_done;
+
+      @(negedge cfg_clk_o);
+      aw_now = axi_awvalid && s_axi_awready;
+      w_now  = axi_wvalid && s_axi_wready;
+      ar_now = axi_arvalid && s_axi_arready;
+      b_now  = axi_bready && s_axi_bvalid;
+      r_now  = axi_rready && s_axi_rvalid;
+      if (axi_awvalid && !s_axi_awready)
+        fail($sformatf("%s: AWREADY low at the aimed edge", what));
+      if (axi_wvalid && !s_axi_wready)
+        fail($sformatf("%s: WREADY low at the aimed edge", what));
+      if (axi_arvalid && !s_axi_arready)
+        fail($sformatf("%s: ARREADY low at the aimed edge", what));
+
+      // BVALID and RVALID one clk_cfg cycle after acceptance
+      if (!b_done && s_axi_bvalid !== (aw_done && w_done && edge_time > write_edge + 0.01))
+        fail($sformatf("%s: BVALID %b at %0.3f ns, write accepted at %0.3f ns",
+                       what, s_axi_bvalid, $realtime, write_edge));
+      if (do_read && !r_done && s_axi_rvalid !== (ar_done && edge_time > read_edge + 0.01))
+        fail($sformatf("%s: RVALID %b at %0.3f ns, read accepted at %0.3f ns",
+                       what, s_axi_rvalid, $realtime, read_edge));
+      if (r_now)
+        read_data = s_axi_rdata;
+
+      @(posedge cfg_clk_o);
+      edge_time = $realtime;
+      if (aw_now)
+        aw_done = 1'b1;
+      if (w_now)
+        w_done = 1'b1;
+      if (ar_now)
+        ar_done = 1'b1;
+      if (b_now)
+        b_done = 1'b1;
+      if (r_now)
+        r_done = 1'b1;
+      cycles++;
+    end
+    if (!(b_done && r_done))
+      fail($sformatf("%s: aimed access not completed", what));
+    #(AXI_DELAY);
+    axi_awvalid = 1'b0;
+    axi_wvalid  = 1'b0;
+    axi_arvalid = 1'b0;
+    axi_bready  = 1'b0;
+    axi_rready  = 1'b0;
+  endtask
+
+  task automatic wait_edges(ref realtime edges [$], input int count, input int limit, input string what);
+    int waited;
+    waited = 0;
+    while (edges.size() < count && waited < limit) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (edges.size() < count)
+      fail($sformatf("%s: %0d of %0d seen within %0d cycles", what, edges.size(), count, limit));
+  endtask
+
+  task automatic wait_period_edge(int number);
+    while ($realtime < edge_at(number) - 0.01)
+      @(posedge clk_core);
+  endtask
+
+  // Core and lanes reset at the period's first edge, traffic from frame 0,
+  // and lane 3 reset in frame 1, which ends its set as incomplete and gives
+  // an alignment error. Frame 2 is lost to the FIFO overflows that follow,
+  // so the optional second reset is placed in frame 3 and repeats both events
+  // about 570 cycles later.
+  task automatic restart_traffic(int period, bit second_reset = 1'b0);
+    realtime start;
+    realtime release_time;
+    start = replay_origin + real'(period) * real'(REPLAY_CYCLES) * core_period;
+    if ($realtime > start - 1.0)
+      fail($sformatf("period %0d due at %0.3f ns has passed", period, start));
+    while ($realtime < start - 0.01)
+      @(posedge clk_core);
+    period_start = $realtime;
+
+    #(RESET_DELAY);
+    streams_running = 1'b0;
+    core_rst_n      = 1'b0;
+    lane_rst_n      = 4'h0;
+    core_in_reset   = 1'b1;
+    frames.reset_core();
+    frames.frames_out.delete();
+    in_frame = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_hold_until[lane] = 1.0e9;
+      lanes[lane].reset();
+      frames.clear_overflow(lane);
+      frames.hold_fifo(lane, 1'b1);
+    end
+    set_irq_enable(4'b0001);
+    axi_write(REG_IRQ_STATUS, 32'hF);
+    irq_expected = '0;
+    frames.irq_events = '0;
+
+    wait_period_edge(RELEASE_CYCLES);
+    #(RESET_DELAY);
+    core_rst_n = 1'b1;
+    lane_rst_n = 4'hF;
+    release_time = $realtime;
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_hold_until[lane] = release_time + 7.9 * HB_PERIOD;
+      release_fifo_model(lane, release_time);
+    end
+    if (cfg_irq !== 1'b0)
+      fail($sformatf("period %0d: cfg_irq high after IRQ_STATUS was cleared", period));
+    frame_first_edges.delete();
+    frame_done_edges.delete();
+    irq_rise_edges.delete();
+    @(negedge clk_core);
+    core_in_reset = 1'b0;
+
+    wait_period_edge(STREAM_CYCLES);
+    start_streams();
+    wait_lane(3, 1, 60);
+    pulse_lane_reset(3, 1, 100);
+
+    // No status read in the second reset, which runs beside aimed accesses
+    if (second_reset)
+      fork
+        begin
+          wait_lane(3, 3, 60);
+          pulse_lane_reset(3, 3, 100, 1'b0);
+        end
+      join_none
+  endtask
+
+  // cfg_irq from frame 0's fec_last, then from the event under test alone.
+  // IRQ_STATUS is loaded on the first clk_cfg edge at or after the counting
+  // edge, and cfg_irq one clk_cfg cycle later.
+  task automatic watch_frame_irq(int frame_done_edge, bit [3:0] next_enable, string what);
+    int expected;
+    wait_edges(frame_done_edges, 1, 3000, {what, ": frame ends"});
+    wait_edges(irq_rise_edges, 1, 8, {what, ": cfg_irq for fec_last"});
+    expected = frame_done_edge + (is_cfg_edge(edge_at(frame_done_edge)) ? 2 : 3);
+    if (irq_rise_edges.size() > 0 && period_edge(irq_rise_edges[0]) != expected)
+      fail($sformatf("%s: cfg_irq rose at edge %0d for fec_last counted at edge %0d, expected edge %0d",
+                     what, period_edge(irq_rise_edges[0]), frame_done_edge, expected));
+    set_irq_enable(next_enable);
+    repeat (2) @(posedge cfg_clk_o);
+    if (cfg_irq !== 1'b0)
+      fail($sformatf("%s: cfg_irq still high after IRQ_ENABLE 0x%0h", what, next_enable));
+    irq_rise_edges.delete();
+  endtask
+
+  // Clear at a chosen offset from a counting edge, with a read of one
+  // counter at its own edge
+  task automatic aimed_clear(int event_edge, int offset, int address_lead, int data_lead,
+                             bit [11:0] read_address, int read_lead, int read_expected, string what);
+    realtime   clear_edge;
+    bit [31:0] data;
+    clear_edge = edge_at(event_edge - offset);
+    shuffle_identity = ~shuffle_identity;
+    note($sformatf("%s: clear at edge %0d, event counted at edge %0d, shuffle %0d",
+                   what, event_edge - offset, event_edge, shuffle_identity));
+    axi_aimed(REG_CTRL, CTRL_CLEAR | 32'(shuffle_identity), 4'hF,
+              clear_edge - real'(address_lead) * core_period, clear_edge - real'(data_lead) * core_period,
+              1'b1, read_address, clear_edge - real'(read_lead) * core_period, data, what);
+    if (data !== 32'(read_expected))
+      fail($sformatf("%s: read of 0x%03h accepted %0d core cycles before the clear returned %0d, expected %0d",
+                     what, read_address, read_lead, data, read_expected));
+  endtask
+
+  task automatic expect_counters(int frames_expected, int align_expected, int incomplete_expected, string what);
+    axi_expect(REG_FRAME_COUNT, 32'(frames_expected), 32'hFFFF_FFFF, {"FRAME_COUNT ", what});
+    axi_expect(REG_ALIGN_ERRORS, 32'(align_expected), 32'hFFFF_FFFF, {"ALIGN_ERRORS ", what});
+    axi_expect(REG_INCOMPLETE_FRAMES, 32'(incomplete_expected), 32'hFFFF_FFFF, {"INCOMPLETE_FRAMES ", what});
+  endtask
+
+  // Clear in mid-frame, next to frame ends, next to an alignment error and an
+  // incomplete set, while idle, and writes that must not clear
+  task automatic run_clear();
+    lane_config_t settings;
+    realtime   clear_edge;
+    bit [31:0] data;
+    bit [11:0] neighbours [10] = '{12'h000, 12'h00C, 12'h014, 12'h024, 12'h044,
+                                   12'h084, 12'h104, 12'h204, 12'h404, 12'h804};
+    int        first_frame_edge;
+    int        frame_done_edge;
+    int        incomplete_rise [2];
+    int        align_rise [2];
+    int        incomplete_edge;
+    int        align_edge;
+    int        reference_align;
+    int        reference_incomplete;
+    int        frame_offsets [2][2] = '{'{0, 2}, '{1, 3}};
+
+    if (!near(real'(REPLAY_CYCLES) * core_period, 1000.0 * HB_PERIOD))
+      fail($sformatf("replay period of %0d core cycles is not a whole number of clk_hb periods", REPLAY_CYCLES));
+    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    for (int lane = 0; lane < LANES; lane++) begin
+      settings = default_lane_config();
+      settings.marker = CLEAR_MARKER;
+      program_lane(lane, settings, 1'b0);
+    end
+    enable_all();
+    start_streams();
+
+    // Mid-delivery, with a read accepted at the clear's edge
+    wait_edges(frame_first_edges, 2, 3000, "frame starts");
+    axi_expect(REG_FRAME_COUNT, 1, 32'hFFFF_FFFF, "FRAME_COUNT ahead of the clear in mid-frame");
+    clear_edge = next_cfg_edge(frame_first_edges[1] + 100.0 * core_period);
+    shuffle_identity = 1'b1;
+    axi_aimed(REG_CTRL, CTRL_CLEAR | CTRL_SHUFFLE, 4'b0001, clear_edge, clear_edge,
+              1'b1, REG_FRAME_COUNT, clear_edge, data, "clear in mid-frame");
+    if (data !== 0)
+      fail($sformatf("FRAME_COUNT read with the clear in mid-frame returned %0d, expected 0", data));
+    wait_edges(frame_done_edges, 2, 3000, "frame ends");
+    wait_core(8);
+    expect_counters(1, 0, 0, "after the frame that a clear met in mid-delivery");
+    axi_expect(REG_CTRL, CTRL_SHUFFLE, 32'hFFFF_FFFF, "CTRL after the clear that set shuffle");
+
+    // fec_last counted 3 cycles after a clear of a non-zero count, which the
+    // increment prepared during the clear must not carry over
+    for (int frame = 2; frame <= 10; frame++) begin
+      int count_before;
+      if (frame == 10) begin
+        fail("no frame of 2 to 9 had its fec_last counted between clk_cfg edges");
+        break;
+      end
+      wait_edges(frame_first_edges, frame + 1, 3000, "frame starts");
+      period_start = frame_first_edges[0];
+      frame_done_edge = period_edge(frame_first_edges[frame]) + FRAME_ROWS;
+      if (is_cfg_edge(edge_at(frame_done_edge)))
+        continue;
+      count_before = frames_after(clear_edge);
+      aimed_clear(frame_done_edge, 3, 0, 0, REG_FRAME_COUNT, 2, count_before,
+                  $sformatf("frame %0d ends 3 cycles after a clear of FRAME_COUNT %0d", frame, count_before));
+      wait_edges(frame_done_edges, frame + 1, 3000, "frame ends");
+      wait_core(8);
+      expect_counters(1, 0, 0, $sformatf("after frame %0d, counted from 0", frame));
+      break;
+    end
+
+    // Replayed periods
+    @(posedge clk_core);
+    replay_origin = $realtime + 20.0 * core_period;
+    for (int period = 0; period < REPLAY_PERIODS; period++) begin
+      int        phase;
+      int        offset;
+      bit [3:0]  event_enable;
+      int        frames_expected;
+      int        align_expected;
+      int        incomplete_expected;
+      realtime   event_clear;
+      string     what;
+      phase = period % 2;
+      event_enable = (period == 1 || period == 2 || period >= 7) ? 4'b0010 : 4'b0100;
+      event_clear = -1.0e9;
+      restart_traffic(period);
+
+      // Frame 0 at the same edges in every period
+      wait_edges(frame_first_edges, 1, 3000, $sformatf("period %0d frame starts", period));
+      if (period == 0) begin
+        first_frame_edge = period_edge(frame_first_edges[0]);
+        frame_done_edge  = first_frame_edge + FRAME_ROWS;
+        note($sformatf("frame 0 launched at edge %0d, fec_last counted at edge %0d",
+                       first_frame_edge, frame_done_edge));
+      end else if (period_edge(frame_first_edges[0]) != first_frame_edge)
+        fail($sformatf("period %0d: frame 0 launched at edge %0d, at edge %0d in period 0",
+                       period, period_edge(frame_first_edges[0]), first_frame_edge));
+
+      // fec_last before, at the start of, inside and after the clear
+      if (period >= 1 && period <= 4) begin
+        offset = frame_offsets[!is_cfg_edge(edge_at(frame_done_edge))][(period - 1) / 2];
+        what = $sformatf("period %0d, fec_last %0d cycles after the clear", period, offset);
+        event_clear = edge_at(frame_done_edge - offset);
+        aimed_clear(frame_done_edge, offset, offset == 1 ? 4 : 0, offset == 2 ? 6 : 0,
+                    REG_FRAME_COUNT, 0, 0, what);
+      end
+      watch_frame_irq(frame_done_edge, event_enable, $sformatf("period %0d", period));
+
+      // Alignment error or incomplete set inside and just after the clear
+      if (period >= 5) begin
+        bit on_edge;
+        if (period <= 6) begin
+          on_edge = is_cfg_edge(edge_at(incomplete_edge));
+          offset = on_edge ? 2 : 3;
+          what = $sformatf("period %0d, incomplete set %0d cycles after the clear", period, offset);
+          event_clear = edge_at(incomplete_edge - offset);
+          if (on_edge)
+            aimed_clear(incomplete_edge, offset, 0, 0, REG_FRAME_COUNT, 2, 1, what);
+          else
+            aimed_clear(incomplete_edge, offset, 0, 0, REG_FRAME_COUNT, 0, 0, what);
+        end else begin
+          on_edge = is_cfg_edge(edge_at(align_edge));
+          offset = on_edge ? 2 : 3;
+          what = $sformatf("period %0d, alignment error %0d cycles after the clear", period, offset);
+          event_clear = edge_at(align_edge - offset);
+          if (on_edge)
+            aimed_clear(align_edge, offset, 0, 0, REG_INCOMPLETE_FRAMES, 2, reference_incomplete, what);
+          else
+            aimed_clear(align_edge, offset, 0, 0, REG_INCOMPLETE_FRAMES, 0, 0, what);
+        end
+      end
+
+      // Counters and interrupt status once the period's events are over
+      wait_period_edge(SETTLE_CYCLES);
+      if (frame_done_edges.size() != 1)
+        fail($sformatf("period %0d: %0d frames ended, expected 1", period, frame_done_edges.size()));
+      if (irq_rise_edges.size() == 0)
+        fail($sformatf("period %0d: no cfg_irq for IRQ_ENABLE 0x%0h", period, event_enable));
+      else if (period <= 3 && event_enable == 4'b0100)
+        incomplete_rise[phase] = period_edge(irq_rise_edges[0]);
+      else if (period <= 3)
+        align_rise[phase] = period_edge(irq_rise_edges[0]);
+      else if (period_edge(irq_rise_edges[0]) != (event_enable == 4'b0100 ? incomplete_rise[phase] : align_rise[phase]))
+        fail($sformatf("period %0d: cfg_irq for IRQ_ENABLE 0x%0h rose at edge %0d, not as in the calibration",
+                       period, event_enable, period_edge(irq_rise_edges[0])));
+      axi_expect(REG_IRQ_STATUS, 32'h7, 32'h7, $sformatf("IRQ_STATUS in period %0d", period));
+      axi_expect(REG_CTRL, 32'(shuffle_identity), 32'hFFFF_FFFF, $sformatf("CTRL in period %0d", period));
+      if (period == 0) begin
+        bit [31:0] value;
+        axi_read(REG_ALIGN_ERRORS, value);
+        reference_align = int'(value);
+        axi_read(REG_INCOMPLETE_FRAMES, value);
+        reference_incomplete = int'(value);
+        note($sformatf("period 0: alignment errors %0d, incomplete sets %0d, model %0d and %0d",
+                       reference_align, reference_incomplete, frames.align_errors, frames.incomplete_frames));
+        if (reference_align != 1 || reference_incomplete != 1)
+          fail($sformatf("period 0: %0d alignment errors and %0d incomplete sets, expected 1 of each",
+                         reference_align, reference_incomplete));
+      end
+      if (period == 3) begin
+        if (incomplete_rise[0] - incomplete_rise[1] != 1 && incomplete_rise[1] - incomplete_rise[0] != 1)
+          fail($sformatf("cfg_irq for the incomplete set rose at edges %0d and %0d in the two clk_cfg phases",
+                         incomplete_rise[0], incomplete_rise[1]));
+        if (align_rise[0] - align_rise[1] != 1 && align_rise[1] - align_rise[0] != 1)
+          fail($sformatf("cfg_irq for the alignment error rose at edges %0d and %0d in the two clk_cfg phases",
+                         align_rise[0], align_rise[1]));
+        incomplete_edge = (incomplete_rise[0] < incomplete_rise[1] ? incomplete_rise[0] : incomplete_rise[1]) - 2;
+        align_edge      = (align_rise[0] < align_rise[1] ? align_rise[0] : align_rise[1]) - 2;
+        note($sformatf("incomplete set counted at edge %0d, alignment error at edge %0d", incomplete_edge, align_edge));
+      end
+
+      frames_expected     = frames_after(event_clear);
+      align_expected      = reference_align - (period >= 4 && align_edge <= period_edge(event_clear) + 2);
+      incomplete_expected = reference_incomplete - (period >= 4 && incomplete_edge <= period_edge(event_clear) + 2);
+      if (period >= 1 && period <= 3) begin
+        align_expected      = reference_align;
+        incomplete_expected = reference_incomplete;
+      end
+      expect_counters(frames_expected, align_expected, incomplete_expected, $sformatf("at the end of period %0d", period));
+
+      // Writes that must not clear, then a clear while idle
+      if (period == 0) begin
+        shuffle_identity = 1'b1;
+        axi_write(REG_CTRL, CTRL_SHUFFLE);
+        axi_expect(REG_CTRL, CTRL_SHUFFLE, 32'hFFFF_FFFF, "CTRL after a write of 0 to bit 1");
+        expect_counters(1, reference_align, reference_incomplete, "after a write of 0 to CTRL bit 1");
+        axi_write(REG_CTRL, CTRL_CLEAR, 4'b1110);
+        axi_expect(REG_CTRL, CTRL_SHUFFLE, 32'hFFFF_FFFF, "CTRL after a write with WSTRB 1110");
+        expect_counters(1, reference_align, reference_incomplete, "after a write to CTRL with WSTRB 1110");
+        foreach (neighbours[i])
+          axi_write(neighbours[i], neighbours[i] == lane_register(0, REG_LANE_MARKER) ? CLEAR_MARKER : CTRL_CLEAR);
+        expect_counters(1, reference_align, reference_incomplete, "after writes of bit 1 next to CTRL");
+        axi_expect(lane_register(0, REG_LANE_MARKER), CLEAR_MARKER, 32'hFFFF_FFFF, "LANE0_MARKER");
+        shuffle_identity = 1'b0;
+        axi_write(REG_CTRL, CTRL_CLEAR, 4'b0001);
+        expect_counters(0, 0, 0, "after a clear while idle");
+        axi_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the clear while idle");
+      end
+    end
+
+    replay_second_events(REPLAY_PERIODS, frame_done_edge, incomplete_edge, align_edge,
+                         incomplete_rise, align_rise);
+    streams_running = 1'b0;
+  endtask
+
+  // ==========================================================================
+  // Counter clear with a non-zero count
+  // ==========================================================================
+  // Periods with both lane 3 resets. The first four calibrate the second
+  // alignment error and incomplete set, with IRQ_STATUS cleared after the
+  // first ones. The last four aim a clear at each second event, so the count
+  // is 1 when the clear is written and a stale prepared increment shows as 2.
+  // The second events fall after REPLAY_CYCLES, so each of these periods
+  // takes three replay slots, an odd count that keeps the clk_cfg phase
+  // alternating.
+  localparam int SECOND_PERIODS       = 8;
+  localparam int SECOND_SLOTS         = 3;
+  localparam int SECOND_WATCH_CYCLES  = 720;
+  localparam int SECOND_SETTLE_CYCLES = 1300;
+
+  task automatic replay_second_events(int first_period, int frame_done_edge,
+                                      int incomplete_edge, int align_edge,
+                                      int incomplete_rise [2], int align_rise [2]);
+    int incomplete_second_rise [2];
+    int align_second_rise [2];
+    int incomplete_second;
+    int align_second;
+
+    incomplete_second = 0;
+    align_second      = 0;
+    for (int step = 0; step < SECOND_PERIODS; step++) begin
+      int        period;
+      int        phase;
+      bit        calibrating;
+      bit        align_kind;
+      bit [3:0]  event_enable;
+      int        event_edge;
+      int        offset;
+      int        clear_number;
+      int        align_expected;
+      int        incomplete_expected;
+      realtime   event_clear;
+      string     what;
+      period       = first_period + SECOND_SLOTS * step;
+      phase        = period % 2;
+      calibrating  = step < 4;
+      align_kind   = step % 4 >= 2;
+      event_enable = align_kind ? 4'b0010 : 4'b0100;
+      event_clear  = -1.0e9;
+      clear_number = -1000000;
+      restart_traffic(period, 1'b1);
+
+      // Frame 0 as in the first periods
+      wait_edges(frame_first_edges, 1, 3000, $sformatf("period %0d frame starts", period));
+      if (period_edge(frame_first_edges[0]) != frame_done_edge - FRAME_ROWS)
+        fail($sformatf("period %0d: frame 0 launched at edge %0d, expected edge %0d",
+                       period, period_edge(frame_first_edges[0]), frame_done_edge - FRAME_ROWS));
+      watch_frame_irq(frame_done_edge, calibrating ? 4'b0000 : event_enable, $sformatf("period %0d", period));
+
+      // Calibration sees the second event alone
+      if (calibrating) begin
+        wait_period_edge(SECOND_WATCH_CYCLES);
+        if (period_edge($realtime) > SECOND_WATCH_CYCLES + 2)
+          fail($sformatf("period %0d: IRQ_STATUS cleared late, at edge %0d", period, period_edge($realtime)));
+        clear_irq(4'b1111);
+        irq_rise_edges.delete();
+        set_irq_enable(event_enable);
+      end
+
+      // Clear of a count of 1, with the second event 2 or 3 cycles later
+      if (!calibrating) begin
+        event_edge   = align_kind ? align_second : incomplete_second;
+        offset       = is_cfg_edge(edge_at(event_edge)) ? 2 : 3;
+        clear_number = event_edge - offset;
+        event_clear  = edge_at(clear_number);
+        what = $sformatf("period %0d, second %s %0d cycles after a clear of 1",
+                         period, align_kind ? string'("alignment error") : string'("incomplete set"), offset);
+        aimed_clear(event_edge, offset, 0, 0, align_kind ? REG_ALIGN_ERRORS : REG_INCOMPLETE_FRAMES,
+                    2, 1, what);
+      end
+
+      // Interrupts and counters once the period's events are over
+      wait_period_edge(SECOND_SETTLE_CYCLES);
+      if (frame_done_edges.size() != 1)
+        fail($sformatf("period %0d: %0d frames ended, expected 1", period, frame_done_edges.size()));
+      if (irq_rise_edges.size() == 0)
+        fail($sformatf("period %0d: no cfg_irq for IRQ_ENABLE 0x%0h", period, event_enable));
+      else if (calibrating && align_kind)
+        align_second_rise[phase] = period_edge(irq_rise_edges[0]);
+      else if (calibrating)
+        incomplete_second_rise[phase] = period_edge(irq_rise_edges[0]);
+      else if (period_edge(irq_rise_edges[0]) != (align_kind ? align_rise[phase] : incomplete_rise[phase]))
+        fail($sformatf("period %0d: cfg_irq for IRQ_ENABLE 0x%0h rose at edge %0d, not as in the calibration",
+                       period, event_enable, period_edge(irq_rise_edges[0])));
+      axi_expect(REG_IRQ_STATUS, calibrating ? 32'h6 : 32'h7, 32'h7, $sformatf("IRQ_STATUS in period %0d", period));
+
+      if (step == 3) begin
+        if (incomplete_second_rise[0] - incomplete_second_rise[1] != 1
+            && incomplete_second_rise[1] - incomplete_second_rise[0] != 1)
+          fail($sformatf("cfg_irq for the second incomplete set rose at edges %0d and %0d in the two clk_cfg phases",
+                         incomplete_second_rise[0], incomplete_second_rise[1]));
+        if (align_second_rise[0] - align_second_rise[1] != 1 && align_second_rise[1] - align_second_rise[0] != 1)
+          fail($sformatf("cfg_irq for the second alignment error rose at edges %0d and %0d in the two clk_cfg phases",
+                         align_second_rise[0], align_second_rise[1]));
+        incomplete_second = (incomplete_second_rise[0] < incomplete_second_rise[1] ?
+                             incomplete_second_rise[0] : incomplete_second_rise[1]) - 2;
+        align_second      = (align_second_rise[0] < align_second_rise[1] ?
+                             align_second_rise[0] : align_second_rise[1]) - 2;
+        note($sformatf("second incomplete set counted at edge %0d, second alignment error at edge %0d",
+                       incomplete_second, align_second));
+        if (incomplete_second <= incomplete_edge + 2 || align_second <= align_edge + 2)
+          fail("second events not after the first ones");
+      end
+
+      align_expected      = 2;
+      incomplete_expected = 2;
+      if (!calibrating) begin
+        align_expected      = int'(align_edge > clear_number + 2) + int'(align_second > clear_number + 2);
+        incomplete_expected = int'(incomplete_edge > clear_number + 2) + int'(incomplete_second > clear_number + 2);
+      end
+      expect_counters(frames_after(event_clear), align_expected, incomplete_expected,
+                      $sformatf("at the end of period %0d", period));
+    end
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
   initial begin
     realtime limit;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", stream_seed));
-    limit = 12000.0;
+    limit = test_name == "clear" ? 40000.0 : 12000.0;
     fork
       begin
         #(limit);
@@ -1961,6 +2581,7 @@
       "markers":         run_markers();
       "marker_sweep":    run_marker_sweep();
       "axi":             run_axi();
+      "clear":           run_clear();
       default:           fail($sformatf("unknown run %s", test_name));
     endcase
 
