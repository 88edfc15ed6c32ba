// ----------------------------------------------------------------------------
// ilv_read_edge.sv : FRAME_COUNT read at its increment edge
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Bound to ilv_tb in its workload run, where the AXI4-Lite bus is idle while
// frames leave fec_*. The reads load RDATA at three clk_cfg edges,
// three clk_cfg cycles apart, of which the middle one is the clk_core edge
// that counts fec_last. The middle read returns the count before the
// increment in silicon and the count after it in a zero-delay run (the
// Jepara-ILV Interface, section 9), so the outcome expected is given as
// +read_edge_expect=before or +read_edge_expect=after.
module ilv_read_edge_check;

  localparam int         FRAME_ROWS  = 256;
  localparam int         TRY_FRAMES  = 5;
  localparam bit [11:0]  FRAME_COUNT = 12'h020;
  localparam realtime    DRIVE_DELAY = 0.300;

  string   outcome     = "";
  int      frames_seen = 0;
  int      aligned     = 0;
  int      errors      = 0;
  realtime done_edges [$];
  realtime cfg_rise    = -1.0;
  realtime core_origin = -1.0;

  // clk_cfg rise belonging to each clk_core edge, whatever the insertion delay
  always @(posedge ilv_tb.cfg_clk_o)
    cfg_rise = $realtime;

  always @(posedge ilv_tb.clk_core)
    if (core_origin < 0.0)
      core_origin = $realtime;

  // Core edge that counts each fec_last, from the frame's first beat
  always @(negedge ilv_tb.clk_core)
    if (ilv_tb.checking && ilv_tb.fec_valid === 1'b1 && ilv_tb.fec_first === 1'b1) begin
      if (frames_seen < TRY_FRAMES)
        done_edges.push_back($realtime - ilv_tb.core_period / 2.0 + real'(FRAME_ROWS) * ilv_tb.core_period);
      frames_seen++;
    end

  // Core edge at or just before a clk_cfg rise, which trails it by the
  // divider and its clock tree in a timed netlist
  function automatic realtime core_edge_of(realtime cfg_time);
    return core_origin + ilv_tb.core_period * $floor((cfg_time - core_origin) / ilv_tb.core_period + 0.001);
  endfunction

  // One read whose address is accepted at the clk_cfg edge of core edge
  // accept_edge, so that RDATA loads one clk_cfg cycle later. It starts one
  // clk_cfg cycle ahead of that edge and ends one clk_cfg cycle after the
  // load, where the next read can start.
  task automatic aimed_read(input realtime accept_edge, output bit [31:0] data, output bit ok);
    ok = 1'b0;
    data = '0;
    if (core_edge_of(cfg_rise) < accept_edge - 2.0 * ilv_tb.core_period - 0.01 ||
        core_edge_of(cfg_rise) > accept_edge - 2.0 * ilv_tb.core_period + 0.01)
      return;

    // Address phase
    ilv_tb.axi_araddr  = FRAME_COUNT;
    ilv_tb.axi_arvalid = 1'b1;
    @(negedge ilv_tb.cfg_clk_o);
    if (ilv_tb.s_axi_arready !== 1'b1)
      return;
    @(posedge ilv_tb.cfg_clk_o);
    #(DRIVE_DELAY);
    ilv_tb.axi_arvalid = 1'b0;
    ilv_tb.axi_rready  = 1'b1;

    // Data phase, with RDATA loaded at the edge that starts it
    @(posedge ilv_tb.cfg_clk_o);
    @(negedge ilv_tb.cfg_clk_o);
    if (ilv_tb.s_axi_rvalid !== 1'b1)
      return;
    data = ilv_tb.s_axi_rdata;
    @(posedge ilv_tb.cfg_clk_o);
    #(DRIVE_DELAY);
    ilv_tb.axi_rready = 1'b0;
    ok = 1'b1;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("READ EDGE FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    if ($test$plusargs("read_edge_expect")) begin
      void'($value$plusargs("read_edge_expect=%s", outcome));
      if (outcome != "before" && outcome != "after")
        fail($sformatf("+read_edge_expect=%s is neither before nor after", outcome));
      else for (int frame = 0; frame < TRY_FRAMES; frame++) begin
        realtime done_edge;
        longint  phase;
        bit [31:0] count_before, count_at_edge, count_after;
        bit        ok_before, ok_at_edge, ok_after;

        wait (done_edges.size() > frame);
        done_edge = done_edges[frame];
        phase = longint'((done_edge - core_edge_of(cfg_rise)) / ilv_tb.core_period);
        if (phase % 2 != 0) begin
          $display("[%0.3f ns] read edge: frame %0d counted at %0.3f ns, between clk_cfg edges", $realtime,
                   frame, done_edge);
          continue;
        end
        if (done_edge - 10.0 * ilv_tb.core_period < $realtime + 0.01) begin
          fail($sformatf("frame %0d counted at %0.3f ns, seen too late to aim", frame, done_edge));
          continue;
        end
        if (ilv_tb.axi_arvalid || ilv_tb.axi_awvalid || ilv_tb.axi_wvalid || ilv_tb.axi_rready) begin
          fail($sformatf("frame %0d: AXI4-Lite bus busy ahead of the aimed reads", frame));
          continue;
        end

        // RDATA loads at done_edge - 6, done_edge and done_edge + 6
        do
          @(posedge ilv_tb.cfg_clk_o);
        while (core_edge_of($realtime) < done_edge - 10.0 * ilv_tb.core_period - 0.01);
        #(DRIVE_DELAY);
        aimed_read(done_edge - 8.0 * ilv_tb.core_period, count_before, ok_before);
        aimed_read(done_edge - 2.0 * ilv_tb.core_period, count_at_edge, ok_at_edge);
        aimed_read(done_edge + 4.0 * ilv_tb.core_period, count_after, ok_after);
        aligned++;
        if (!(ok_before && ok_at_edge && ok_after)) begin
          fail($sformatf("frame %0d: aimed reads not answered in time (%b%b%b)", frame, ok_before, ok_at_edge,
                         ok_after));
          continue;
        end
        $display("[%0.3f ns] read edge: frame %0d counted at %0.3f ns, FRAME_COUNT %0d, %0d, %0d", $realtime,
                 frame, done_edge, count_before, count_at_edge, count_after);
        if (count_before != frame || count_after != count_before + 1)
          fail($sformatf("frame %0d: FRAME_COUNT %0d six cycles before and %0d six cycles after the increment edge",
                         frame, count_before, count_after));
        else if (count_at_edge != (outcome == "before" ? count_before : count_after))
          fail($sformatf("frame %0d: read loaded at the increment edge returned %0d, the count %s it is %0d",
                         frame, count_at_edge, outcome, outcome == "before" ? count_before : count_after));
      end
      if (aligned == 0)
        fail("no frame end on a clk_cfg edge, nothing checked");
    end
  end

  final
    if ($test$plusargs("read_edge_expect"))
      $display("read edge: %0d frame ends checked, %s expected, %0d failures", aligned, outcome, errors);

endmodule

bind ilv_tb ilv_read_edge_check u_read_edge_check ();
