Version 3 of the top: CTRL.freeze_counters and ID version 3.
Applied with patch -p1 after the counter clear patch, to the copy of rtl/ and tb/
under the build folder of the metal-only change.

diff -ruN a/rtl/ilv_event_counters.sv b/rtl/ilv_event_counters.sv
--- a/rtl/ilv_event_counters.sv
+++ b/rtl/ilv_event_counters.sv
@@ -9,6 +9,7 @@
   input  logic        align_error,
   input  logic        incomplete,
   input  logic        clear,
+  input  logic        freeze,
 
   output logic [31:0] frame_count,
   output logic [15:0] align_errors,
@@ -28,6 +29,17 @@
   // the functional modes, so the prepared increments are rebuilt from the
   // cleared counts before the first event that is counted again. An event in
   // a cycle of the clear is not counted.
+  // The freeze comes from the clk_cfg register file too. While it is 1 an
+  // event is not counted, and the clear still clears. The interrupt pulses
+  // below take the events ungated.
+  logic        frame_counted;
+  logic        align_counted;
+  logic        incomplete_counted;
+
+  assign frame_counted      = frame_done & ~freeze;
+  assign align_counted      = align_error & ~freeze;
+  assign incomplete_counted = incomplete & ~freeze;
+
   logic [15:0] frame_low_next;
   logic [15:0] frame_high_next;
   logic        frame_low_full;
@@ -48,16 +60,16 @@
       align_errors      <= '0;
       incomplete_frames <= '0;
     end else begin
-      if (frame_done) begin
+      if (frame_counted) begin
         frame_count[15:0] <= frame_low_next;
       end
-      if (frame_done && frame_low_full) begin
+      if (frame_counted && frame_low_full) begin
         frame_count[31:16] <= frame_high_next;
       end
-      if (align_error) begin
+      if (align_counted) begin
         align_errors <= align_errors_next;
       end
-      if (incomplete) begin
+      if (incomplete_counted) begin
         incomplete_frames <= incomplete_frames_next;
       end
     end
diff -ruN a/rtl/ilv_regfile.sv b/rtl/ilv_regfile.sv
--- a/rtl/ilv_regfile.sv
+++ b/rtl/ilv_regfile.sv
@@ -35,6 +35,7 @@
   output logic [3:0][4:0]      lane_tolerance,
   output logic                 shuffle_identity,
   output logic                 clear_counters,
+  output logic                 freeze_counters,
 
   // Status, synchronized or from clk_core
   input  logic [3:0]           lane_locked,
@@ -65,7 +66,7 @@
   localparam logic [1:0]  LANE_MARKER     = 2'd1;
   localparam logic [1:0]  LANE_STATUS     = 2'd2;
 
-  localparam logic [31:0] ID_VALUE        = 32'h494C_5602;
+  localparam logic [31:0] ID_VALUE        = 32'h494C_5603;
   localparam logic [31:0] MARKER_RESET    = 32'hB2E1_4D3C;
 
   // --------------------------------------------------------------------------
@@ -144,10 +145,12 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       shuffle_identity <= 1'b0;
+      freeze_counters  <= 1'b0;
       irq_enable       <= 4'd0;
     end else if (write_now && write_strobe[0]) begin
       if (write_address == ADDR_CTRL) begin
         shuffle_identity <= write_data[0];
+        freeze_counters  <= write_data[2];
       end
       if (write_address == ADDR_IRQ_ENABLE) begin
         irq_enable <= write_data[3:0];
@@ -155,6 +158,10 @@
     end
   end
 
+  // CTRL bit 2 (freeze_counters, version 3) is stored with CTRL bit 0. It
+  // leaves this clk_cfg domain for the clk_core counters, which stop
+  // counting from the clk_core edge after the one that loads it.
+
   // A write of 1 to CTRL bit 1 clears the counters. The strobe is decoded
   // from the held write, so it is high for the one clk_cfg cycle of
   // write_now, which spans two clk_core cycles; the bit itself is not
@@ -257,7 +264,7 @@
     end else begin
       case (read_address)
         ADDR_ID:         read_value = ID_VALUE;
-        ADDR_CTRL:       read_value = {31'd0, shuffle_identity};
+        ADDR_CTRL:       read_value = {29'd0, freeze_counters, 1'b0, shuffle_identity};
         ADDR_STATUS:     read_value = {18'd0, set_reading, lane_marker_miss, lane_overflow, lane_locked};
         ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
         ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
diff -ruN a/rtl/ilv_top.sv b/rtl/ilv_top.sv
--- a/rtl/ilv_top.sv
+++ b/rtl/ilv_top.sv
@@ -619,6 +619,7 @@
   logic        align_error_event;
   logic        incomplete_event;
   logic        clear_counters;
+  logic        freeze_counters;
 
   ilv_event_counters u_event_counters (
     .clk               (core_clock),
@@ -627,6 +628,7 @@
     .align_error       (align_error),
     .incomplete        (incomplete),
     .clear             (clear_counters),
+    .freeze            (freeze_counters),
     .frame_count       (frame_count),
     .align_errors      (align_errors),
     .incomplete_frames (incomplete_frames),
@@ -670,6 +672,7 @@
     .lane_tolerance    (lane_tolerance),
     .shuffle_identity  (shuffle_identity),
     .clear_counters    (clear_counters),
+    .freeze_counters   (freeze_counters),
     .lane_locked       (locked_sync),
     .lane_overflow     (overflow_sync),
     .lane_marker_miss  (marker_miss_sync),
diff -ruN a/tb/ilv_model_pkg.sv b/tb/ilv_model_pkg.sv
--- a/tb/ilv_model_pkg.sv
+++ b/tb/ilv_model_pkg.sv
@@ -31,9 +31,10 @@
   localparam bit [11:0] REG_LANE_MARKER       = 12'h004;
   localparam bit [11:0] REG_LANE_STATUS       = 12'h008;
 
-  localparam bit [31:0] ID_VALUE              = 32'h494C_5602;
+  localparam bit [31:0] ID_VALUE              = 32'h494C_5603;
   localparam bit [31:0] CTRL_SHUFFLE          = 32'h0000_0001;
   localparam bit [31:0] CTRL_CLEAR            = 32'h0000_0002;
+  localparam bit [31:0] CTRL_FREEZE           = 32'h0000_0004;
   localparam bit [31:0] LANE_CTRL_MASK        = 32'h001F_7FFF;
   localparam bit [31:0] LANE_CTRL_RESET       = 32'h0002_7208;
   localparam bit [31:0] LANE_MARKER_RESET     = 32'hB2E1_4D3C;
@@ -92,6 +93,11 @@
     return word;
   endfunction
 
+  // CTRL as it reads back, since clear_counters is not stored
+  function automatic bit [31:0] ctrl_word(bit identity, bit freeze);
+    return (identity ? CTRL_SHUFFLE : 32'h0) | (freeze ? CTRL_FREEZE : 32'h0);
+  endfunction
+
   function automatic bit [11:0] lane_register(int lane, bit [11:0] offset);
     return REG_LANE_BASE + REG_LANE_STRIDE * 12'(lane) + offset;
   endfunction
diff -ruN a/tb/ilv_tb.sv b/tb/ilv_tb.sv
--- a/tb/ilv_tb.sv
+++ b/tb/ilv_tb.sv
@@ -1768,7 +1768,7 @@
 
     // Read-write registers, every bit both ways
     axi_write(REG_CTRL, 32'hFFFF_FFFF);
-    axi_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL all ones");
+    axi_expect(REG_CTRL, ctrl_word(1'b1, 1'b1), 32'hFFFF_FFFF, "CTRL all ones");
     axi_write(REG_CTRL, 32'h0);
     axi_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL zero");
     axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
@@ -2546,13 +2546,437 @@
   endtask
 
   // ==========================================================================
+  // Counter freeze
+  // ==========================================================================
+  // CTRL.freeze_counters is loaded at the clk_cfg edge after the write's
+  // handshake edge H, which is clk_core edge H + 2. An event counted at
+  // H + 2 is the last that a write of 1 lets through, and one at H + 3 the
+  // first that a write of 0 lets through.
+  localparam int FREEZE_EDGE_FRAMES = 12;
+  localparam int FREEZE_QUIET       = 8;
+
+  bit freeze_counters    = 1'b0;
+  int counted_frames     = 0;
+  int counted_align      = 0;
+  int counted_incomplete = 0;
+  int mark_frames        = 0;
+  int mark_align         = 0;
+  int mark_incomplete    = 0;
+
+  // Every reset together, with the model back at its power-up state
+  task automatic restart_all();
+    checking         = 1'b0;
+    cfg_reset_window = 1'b1;
+    streams_running  = 1'b0;
+    wait_core(40);
+    @(posedge clk_core);
+    #(RESET_DELAY);
+    core_rst_n    = 1'b0;
+    cfg_rst_n     = 1'b0;
+    lane_rst_n    = 4'h0;
+    core_in_reset = 1'b1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      lanes[lane]           = new(lane);
+      lane_config[lane]     = default_lane_config();
+      lane_select[lane]     = 1'b0;
+      lane_enable[lane]     = 1'b0;
+      lane_domain[lane]     = 1'b0;
+      lane_lag[lane]        = 0;
+      lane_lag_target[lane] = 0;
+      lane_blank[lane]      = 1'b0;
+      lane_hold_until[lane] = 0.0;
+    end
+    frames = new(core_period);
+    frames.verbose = verbose;
+    shuffle_identity = 1'b0;
+    freeze_counters  = 1'b0;
+    irq_enable       = '0;
+    irq_expected     = '0;
+    in_frame         = 1'b0;
+    have_expected    = 1'b0;
+    wait_core(20);
+    @(posedge clk_core);
+    #(RESET_DELAY);
+    core_rst_n = 1'b1;
+    cfg_rst_n  = 1'b1;
+    lane_rst_n = 4'hF;
+    repeat (8) @(posedge cfg_clk_o);
+    core_in_reset    = 1'b0;
+    cfg_reset_window = 1'b0;
+    checking         = 1'b1;
+  endtask
+
+  task automatic write_freeze(bit freeze, bit clear = 1'b0);
+    freeze_counters = freeze;
+    axi_write(REG_CTRL, ctrl_word(shuffle_identity, freeze) | (clear ? CTRL_CLEAR : 32'h0));
+  endtask
+
+  // Model events since the mark, counted or dropped
+  function automatic void count_since_mark();
+    counted_frames     += frames_checked - mark_frames;
+    counted_align      += frames.align_errors - mark_align;
+    counted_incomplete += frames.incomplete_frames - mark_incomplete;
+    set_count_mark();
+  endfunction
+
+  function automatic void set_count_mark();
+    mark_frames     = frames_checked;
+    mark_align      = frames.align_errors;
+    mark_incomplete = frames.incomplete_frames;
+  endfunction
+
+  task automatic wait_frame_done(string what);
+    int count;
+    count = frame_done_edges.size();
+    wait_edges(frame_done_edges, count + 1, 3000, what);
+    wait_core(FREEZE_QUIET);
+  endtask
+
+  // Counts and CTRL, with the events since the last mark counted or dropped
+  // as the freeze stands. Called while no event is due.
+  task automatic check_counts(string what);
+    bit [11:0] addresses [4] = '{REG_FRAME_COUNT, REG_ALIGN_ERRORS, REG_INCOMPLETE_FRAMES, REG_CTRL};
+    string     names [4]     = '{"FRAME_COUNT", "ALIGN_ERRORS", "INCOMPLETE_FRAMES", "CTRL"};
+    bit [31:0] expected [4];
+    if (freeze_counters)
+      set_count_mark();
+    else
+      count_since_mark();
+    expected[0] = 32'(counted_frames);
+    expected[1] = 32'(counted_align);
+    expected[2] = 32'(counted_incomplete);
+    expected[3] = ctrl_word(shuffle_identity, freeze_counters);
+    foreach (addresses[i])
+      axi_expect(addresses[i], expected[i], 32'hFFFF_FFFF, {names[i], " ", what});
+  endtask
+
+  // Freeze written just after a frame end, so that no event is due
+  task automatic set_freeze(bit freeze, bit clear = 1'b0);
+    wait_frame_done($sformatf("frame end ahead of a write of freeze %0d", freeze));
+    if (freeze_counters)
+      set_count_mark();
+    else
+      count_since_mark();
+    write_freeze(freeze, clear);
+    if (clear) begin
+      counted_frames     = 0;
+      counted_align      = 0;
+      counted_incomplete = 0;
+    end
+  endtask
+
+  // Lane 3 reset in mid-frame, which ends the set as incomplete and gives an
+  // alignment error, then traffic until the lanes pair again
+  task automatic lane_events(string what);
+    int frame;
+    int align_before;
+    int incomplete_before;
+    align_before      = frames.align_errors;
+    incomplete_before = frames.incomplete_frames;
+    frame = lane_frame_now[3] + 1;
+    wait_lane(3, frame, 60);
+    pulse_lane_reset(3, frame, 100);
+    wait_lane(0, frame + 3, 100);
+    wait_frame_done(what);
+    if (frames.align_errors == align_before || frames.incomplete_frames == incomplete_before)
+      fail($sformatf("%s: lane 3 reset gave %0d alignment errors and %0d incomplete sets", what,
+                     frames.align_errors - align_before, frames.incomplete_frames - incomplete_before));
+  endtask
+
+  // Read answered and then held by RREADY low
+  task automatic held_read(bit [11:0] address);
+    int cycles;
+    @(posedge cfg_clk_o);
+    #(AXI_DELAY);
+    axi_araddr  = address;
+    axi_arvalid = 1'b1;
+    axi_rready  = 1'b0;
+    cycles = 0;
+    while (s_axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
+      bit accepted;
+      @(negedge cfg_clk_o);
+      accepted = axi_arvalid && s_axi_arready;
+      @(posedge cfg_clk_o);
+      #(AXI_DELAY);
+      if (accepted)
+        axi_arvalid = 1'b0;
+      cycles++;
+    end
+    if (s_axi_rvalid !== 1'b1)
+      fail($sformatf("held read of 0x%03h not answered", address));
+  endtask
+
+  // CTRL read held by RREADY low across a write of freeze_counters. RDATA
+  // must keep the value read for as long as RVALID is high.
+  bit        held_watch    = 1'b0;
+  bit [31:0] held_expected = '0;
+  int        held_changes  = 0;
+
+  always @(negedge cfg_clk_o)
+    if (held_watch && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_expected)) begin
+      if (held_changes == 0)
+        fail($sformatf("held CTRL read: RVALID %b RDATA 0x%08h while freeze_counters changes, expected 0x%08h",
+                       s_axi_rvalid, s_axi_rdata, held_expected));
+      held_changes++;
+    end
+
+  task automatic stalled_ctrl_read(bit freeze_after);
+    bit [31:0] data;
+    held_expected = ctrl_word(shuffle_identity, freeze_counters);
+    held_read(REG_CTRL);
+    if (s_axi_rvalid !== 1'b1)
+      return;
+
+    held_changes = 0;
+    held_watch   = 1'b1;
+    write_freeze(freeze_after);
+    repeat (4) @(posedge cfg_clk_o);
+    held_watch = 1'b0;
+
+    #(AXI_DELAY);
+    axi_rready = 1'b1;
+    @(negedge cfg_clk_o);
+    data = s_axi_rdata;
+    @(posedge cfg_clk_o);
+    #(AXI_DELAY);
+    axi_rready = 1'b0;
+    if (data !== held_expected)
+      fail($sformatf("held CTRL read returned 0x%08h after a write of freeze %0d, expected 0x%08h",
+                     data, freeze_after, held_expected));
+    axi_expect(REG_CTRL, ctrl_word(shuffle_identity, freeze_counters), 32'hFFFF_FFFF,
+               $sformatf("CTRL after the write of freeze %0d under a held read", freeze_after));
+  endtask
+
+  // RDATA and RVALID from the first clk_cfg edge of a cfg reset until the
+  // next read is answered
+  task automatic expect_read_idle(int cycles, string what);
+    for (int cycle = 0; cycle < cycles; cycle++) begin
+      @(negedge cfg_clk_o);
+      if (s_axi_rvalid !== 1'b0 || s_axi_rdata !== 32'h0) begin
+        fail($sformatf("%s: RVALID %b RDATA 0x%08h, expected 0 and 0x00000000", what, s_axi_rvalid, s_axi_rdata));
+        break;
+      end
+    end
+  endtask
+
+  // cfg_rst_n during an ID read, first with the data held by RREADY low and
+  // then with the address accepted at the edge before the reset acts
+  task automatic id_read_reset();
+    held_read(REG_ID);
+    @(negedge cfg_clk_o);
+    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== ID_VALUE)
+      fail($sformatf("held ID read: RVALID %b RDATA 0x%08h before the cfg reset", s_axi_rvalid, s_axi_rdata));
+
+    #0.3;
+    cfg_rst_n = 1'b0;
+    cfg_reset_window = 1'b1;
+    @(posedge cfg_clk_o);
+    expect_read_idle(6, "cfg reset during a held ID read");
+    @(posedge cfg_clk_o);
+    #(RESET_DELAY);
+    cfg_rst_n = 1'b1;
+    expect_read_idle(6, "after the cfg reset during a held ID read");
+    cfg_reset_window = 1'b0;
+    shuffle_identity = 1'b0;
+    freeze_counters  = 1'b0;
+    irq_enable       = '0;
+    irq_expected     = '0;
+    axi_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a cfg reset while frozen");
+
+    @(posedge cfg_clk_o);
+    #(AXI_DELAY);
+    axi_araddr  = REG_ID;
+    axi_arvalid = 1'b1;
+    axi_rready  = 1'b1;
+    @(negedge cfg_clk_o);
+    if (s_axi_arready !== 1'b1)
+      fail("ID read not accepted ahead of the cfg reset");
+    @(posedge cfg_clk_o);
+    #(AXI_DELAY);
+    axi_arvalid = 1'b0;
+    cfg_rst_n = 1'b0;
+    cfg_reset_window = 1'b1;
+    @(posedge cfg_clk_o);
+    expect_read_idle(6, "cfg reset one cycle after an ID read was accepted");
+    axi_rready = 1'b0;
+    @(posedge cfg_clk_o);
+    #(RESET_DELAY);
+    cfg_rst_n = 1'b1;
+    expect_read_idle(6, "after the cfg reset that met an accepted ID read");
+    cfg_reset_window = 1'b0;
+    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the cfg reset");
+  endtask
+
+  // Writes of CTRL and the value read back after each
+  typedef struct {
+    bit [31:0] data;
+    bit [3:0]  strobe;
+    bit [31:0] read_back;
+    string     what;
+  } ctrl_write_t;
+
+  // Counter phases, each started by a freeze write just after a frame end
+  typedef struct {
+    bit    freeze;
+    bit    clear;
+    bit    lane_events;
+    bit    irq_check;
+    string what;
+  } freeze_phase_t;
+
+  // Register checks, then frame ends at the freeze's edges, then each counter
+  // held through its events and cleared while frozen. Steps come from tables,
+  // so that each task is called from one place.
+  task automatic run_freeze();
+    ctrl_write_t   writes [8] = '{
+      '{CTRL_FREEZE,                4'hF,    CTRL_FREEZE,                "a write of freeze"},
+      '{CTRL_FREEZE | CTRL_SHUFFLE, 4'hF,    CTRL_FREEZE | CTRL_SHUFFLE, "a write of freeze and shuffle"},
+      '{CTRL_SHUFFLE,               4'hF,    CTRL_SHUFFLE,               "a write of shuffle alone"},
+      '{32'h0,                      4'hF,    32'h0,                      "a write of 0"},
+      '{CTRL_FREEZE,                4'b1110, 32'h0,                      "a write of freeze with WSTRB 1110"},
+      '{CTRL_FREEZE,                4'b0001, CTRL_FREEZE,                "a write of freeze with WSTRB 0001"},
+      '{32'h0,                      4'b1110, CTRL_FREEZE,                "a write of 0 with WSTRB 1110"},
+      '{32'h0,                      4'b0001, 32'h0,                      "a write of 0 with WSTRB 0001"}};
+    freeze_phase_t phases [7] = '{
+      '{1'b1, 1'b0, 1'b1, 1'b1, "events while frozen"},
+      '{1'b0, 1'b0, 1'b1, 1'b0, "events after the freeze"},
+      '{1'b1, 1'b0, 1'b0, 1'b0, "a freeze ahead of a clear"},
+      '{1'b1, 1'b1, 1'b1, 1'b1, "events after a clear while frozen"},
+      '{1'b0, 1'b0, 1'b1, 1'b0, "events after the freeze that a clear met"},
+      '{1'b1, 1'b1, 1'b0, 1'b1, "a frame after a write of clear and freeze"},
+      '{1'b0, 1'b0, 1'b0, 1'b0, "a frame after the freeze that a clear started"}};
+    bit [11:0]     neighbours [6] = '{12'h000, 12'h008, 12'h00C, 12'h014, 12'h024, 12'h404};
+    string         case_names [4] = '{"write of 1, fec_last at H + 2 counted",
+                                      "write of 1, fec_last at H + 3 not counted",
+                                      "write of 0, fec_last at H + 2 not counted",
+                                      "write of 0, fec_last at H + 3 counted"};
+    bit            tried [4];
+    int            frame;
+    bit [31:0]     data;
+
+    // Version, reset value and read-back, and writes that leave the bit alone
+    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    axi_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
+    foreach (writes[i]) begin
+      axi_write(REG_CTRL, writes[i].data, writes[i].strobe);
+      axi_expect(REG_CTRL, writes[i].read_back, 32'hFFFF_FFFF, {"CTRL after ", writes[i].what});
+    end
+    foreach (neighbours[i])
+      axi_write(neighbours[i], CTRL_FREEZE);
+    axi_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writes of bit 2 next to CTRL");
+
+    // Read-back held by RREADY across a change of the bit, both ways
+    for (int value = 1; value >= 0; value--)
+      stalled_ctrl_read(value);
+
+    // cfg reset while frozen and during ID reads
+    write_freeze(1'b1);
+    id_read_reset();
+    expect_counters_zero();
+
+    // Traffic
+    for (int lane = 0; lane < LANES; lane++)
+      program_lane(lane, default_lane_config(), 1'b0);
+    enable_all();
+    frame_first_edges.delete();
+    frame_done_edges.delete();
+    counted_frames     = 0;
+    counted_align      = 0;
+    counted_incomplete = 0;
+    set_count_mark();
+    start_streams();
+
+    // fec_last at H + 2 and H + 3 of a write of 1 and of a write of 0. Frames
+    // that no case takes are counted as the freeze stands.
+    tried = '{0, 0, 0, 0};
+    frame = 0;
+    while (!(tried[0] && tried[1] && tried[2] && tried[3])) begin
+      realtime done_edge;
+      realtime write_edge;
+      int      selected;
+      int      offset;
+      bit      counts;
+      if (frame == FREEZE_EDGE_FRAMES) begin
+        fail($sformatf("freeze edges: cases %0d%0d%0d%0d tried in %0d frames", tried[0], tried[1], tried[2],
+                       tried[3], frame));
+        break;
+      end
+      wait_edges(frame_first_edges, frame + 1, 3000, "frame starts");
+      done_edge = frame_first_edges[frame] + real'(FRAME_ROWS) * core_period;
+      offset    = is_cfg_edge(done_edge) ? 2 : 3;
+      selected  = 2 * freeze_counters + offset - 2;
+      counts    = !freeze_counters;
+      if (!tried[selected]) begin
+        tried[selected] = 1'b1;
+        write_edge = done_edge - real'(offset) * core_period;
+        note($sformatf("freeze edges: %s, frame %0d", case_names[selected], frame));
+        freeze_counters = !freeze_counters;
+        axi_aimed(REG_CTRL, ctrl_word(shuffle_identity, freeze_counters), 4'hF, write_edge, write_edge,
+                  1'b1, REG_FRAME_COUNT, write_edge - 2.0 * core_period, data, case_names[selected]);
+        if (data !== 32'(counted_frames))
+          fail($sformatf("%s: FRAME_COUNT read one clk_cfg cycle before H returned %0d, expected %0d",
+                         case_names[selected], data, counted_frames));
+        counts = selected == 0 || selected == 3;
+      end
+      wait_edges(frame_done_edges, frame + 1, 400, "frame ends");
+      if (frame_done_edges.size() > frame && !near(frame_done_edges[frame], done_edge))
+        fail($sformatf("frame %0d: fec_last counted at %0.3f ns, expected %0.3f ns", frame,
+                       frame_done_edges[frame], done_edge));
+      wait_core(FREEZE_QUIET);
+      counted_frames += counts;
+      set_count_mark();
+      axi_expect(REG_FRAME_COUNT, 32'(counted_frames), 32'hFFFF_FFFF,
+                 $sformatf("FRAME_COUNT after frame %0d, freeze %0d", frame, freeze_counters));
+      axi_expect(REG_IRQ_STATUS, 32'h1, 32'h1, $sformatf("IRQ_STATUS after frame %0d", frame));
+      clear_irq(4'b0001);
+      frame++;
+    end
+
+    // Every counter held while its events arrive and counted again after,
+    // then cleared while frozen. Events that are not counted still set
+    // IRQ_STATUS.
+    foreach (phases[i]) begin
+      set_freeze(phases[i].freeze, phases[i].clear);
+      clear_irq(4'b0111);
+      check_counts({"ahead of ", phases[i].what});
+      if (phases[i].lane_events)
+        lane_events(phases[i].what);
+      else
+        wait_frame_done(phases[i].what);
+      check_counts({"after ", phases[i].what});
+      if (phases[i].irq_check)
+        axi_expect(REG_IRQ_STATUS, phases[i].lane_events ? 32'h7 : 32'h1, 32'h7, {"IRQ_STATUS after ", phases[i].what});
+    end
+    if (counted_frames == 0)
+      fail("no frame counted after the freeze that a clear started");
+    drain();
+  endtask
+
+  // The clear and the freeze alone, or both in one run. Each task is called
+  // from one place, since the compiled testbench holds a copy of a task for
+  // every place that calls it.
+  task automatic run_counters();
+    if (test_name != "freeze")
+      run_clear();
+    if (test_name == "counters")
+      restart_all();
+    if (test_name != "clear")
+      run_freeze();
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
   initial begin
     realtime limit;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", stream_seed));
-    limit = test_name == "clear" ? 40000.0 : 12000.0;
+    case (test_name)
+      "clear":    limit = 40000.0;
+      "freeze":   limit = 20000.0;
+      "counters": limit = 60000.0;
+      default:    limit = 12000.0;
+    endcase
     fork
       begin
         #(limit);
@@ -2581,7 +3005,7 @@
       "markers":         run_markers();
       "marker_sweep":    run_marker_sweep();
       "axi":             run_axi();
-      "clear":           run_clear();
+      "clear", "freeze", "counters": run_counters();
       default:           fail($sformatf("unknown run %s", test_name));
     endcase
 
