// ----------------------------------------------------------------------------
// ilv_xstate_tb.sv : control outputs known after every reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ilv_xstate_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_hb   = 1'b0;
  logic clk_lb   = 1'b0;

  always #0.5 clk_core = !clk_core;

  initial begin
    #0.137;
    forever begin
      clk_hb = 1'b1;
      #0.555;
      clk_hb = 1'b0;
      #0.556;
    end
  end

  initial begin
    #0.291;
    forever begin
      clk_lb = 1'b1;
      #0.666;
      clk_lb = 1'b0;
      #0.667;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n  = 1'b1;
  logic [3:0]   lane_rst_n = 4'hf;
  logic [3:0]   dm_valid   = '0;
  logic [5:0]   dm_count   [4];
  logic [191:0] dm_data    [4];

  logic [11:0]  awaddr;
  logic         awvalid = 1'b0;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         wvalid  = 1'b0;
  logic         bready  = 1'b0;
  logic [11:0]  araddr;
  logic         arvalid = 1'b0;
  logic         rready  = 1'b0;

  wire          fec_valid;
  wire          fec_first;
  wire          fec_last;
  wire  [511:0] fec_data;
  wire          awready;
  wire          wready;
  wire  [1:0]   bresp;
  wire          bvalid;
  wire          arready;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;
  wire          rvalid;
  wire          cfg_clk_o;
  wire          cfg_irq;
  wire  [19:0]  scan_out;

  ilv_top dut (
    .dm0_valid     (dm_valid[0]),
    .dm0_count     (dm_count[0]),
    .dm0_data      (dm_data[0]),
    .dm1_valid     (dm_valid[1]),
    .dm1_count     (dm_count[1]),
    .dm1_data      (dm_data[1]),
    .dm2_valid     (dm_valid[2]),
    .dm2_count     (dm_count[2]),
    .dm2_data      (dm_data[2]),
    .dm3_valid     (dm_valid[3]),
    .dm3_count     (dm_count[3]),
    .dm3_data      (dm_data[3]),
    .clk_hb        (clk_hb),
    .clk_lb        (clk_lb),
    .lane_rst_n    (lane_rst_n),
    .fec_valid     (fec_valid),
    .fec_first     (fec_first),
    .fec_last      (fec_last),
    .fec_data      (fec_data),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_clk_o     (cfg_clk_o),
    .cfg_irq       (cfg_irq),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Watched outputs
  // ==========================================================================
  // Core and AXI outputs, then each lane's row and status ports
  wire [3:0]  core_controls = {fec_valid, fec_first, fec_last, cfg_clk_o};
  wire [5:0]  cfg_controls  = {awready, wready, bvalid, arready, rvalid, cfg_irq};
  wire [19:0] lane_controls = {
    dut.u_lane0.row_valid, dut.u_lane0.row_first, dut.u_lane0.sts_locked,
    dut.u_lane0.sts_overflow, dut.u_lane0.sts_marker_miss,
    dut.u_lane1.row_valid, dut.u_lane1.row_first, dut.u_lane1.sts_locked,
    dut.u_lane1.sts_overflow, dut.u_lane1.sts_marker_miss,
    dut.u_lane2.row_valid, dut.u_lane2.row_first, dut.u_lane2.sts_locked,
    dut.u_lane2.sts_overflow, dut.u_lane2.sts_marker_miss,
    dut.u_lane3.row_valid, dut.u_lane3.row_first, dut.u_lane3.sts_locked,
    dut.u_lane3.sts_overflow, dut.u_lane3.sts_marker_miss};

  bit      core_armed = 1'b0;
  bit      cfg_armed  = 1'b0;
  int      errors     = 0;
  string   phase      = "start";

  function automatic void check(string where);
    if ((core_armed && $isunknown({core_controls, lane_controls})) ||
        (cfg_armed && $isunknown(cfg_controls))) begin
      errors++;
      if (errors <= 20)
        $display("BENCH FAIL %0.3f ns, %s, %s: fec and cfg_clk_o %b, AXI and cfg_irq %b, lanes %b",
                 $realtime, phase, where, core_controls, cfg_controls, lane_controls);
    end
  endfunction

  always @(core_controls or cfg_controls or lane_controls)
    check("change");

  always @(negedge clk_core)
    check("clk_core");

  int fec_beats = 0;
  int row_pops  = 0;

  always @(posedge clk_core) begin
    fec_beats += fec_valid === 1'b1;
    row_pops += dut.u_lane0.row_pop === 1'b1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // The lanes send a marker beat and then 256 full beats of data, over and
  // over, with gaps in common so that they keep in step. Data inputs are X
  // whenever they are not valid, so that no control output can depend on them.
  localparam bit [31:0] MARKER = 32'hb2e1_4d3c;

  task automatic drive_lanes();
    int beat;
    bit valid;
    beat = 0;
    forever begin
      @(posedge clk_hb);
      #0.1;
      valid = $urandom_range(7) != 0;
      for (int lane = 0; lane < 4; lane++) begin
        dm_valid[lane] = valid;
        dm_count[lane] = valid ? 6'd32 : 'x;
        dm_data[lane] = 'x;
        if (valid) begin
          for (int word = 0; word < 6; word++)
            dm_data[lane][32 * word +: 32] = $urandom;
          if (beat == 0)
            for (int index = 0; index < 32; index++)
              dm_data[lane][6 * index + 5] = MARKER[index];
        end
      end
      if (valid)
        beat = beat == 256 ? 0 : beat + 1;
    end
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    @(posedge cfg_clk_o);
    #0.1;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    wvalid = 1'b1;
    bready = 1'b1;
    while (awvalid || wvalid) begin
      @(posedge cfg_clk_o);
      if (awready)
        awvalid = 1'b0;
      if (wready)
        wvalid = 1'b0;
      #0.1;
    end
    awaddr = 'x;
    wdata = 'x;
    wstrb = 'x;
    while (!bvalid)
      @(posedge cfg_clk_o);
    #0.1;
    bready = 1'b0;
  endtask

  // The read data is taken at the edge that completes the handshake
  logic [31:0] read_data;

  task automatic axi_read(bit [11:0] address);
    @(posedge cfg_clk_o);
    #0.1;
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    do
      @(posedge cfg_clk_o);
    while (!arready);
    #0.1;
    arvalid = 1'b0;
    araddr = 'x;
    while (!rvalid)
      @(posedge cfg_clk_o);
    read_data = rdata;
    #0.1;
    rready = 1'b0;
  endtask

  // ==========================================================================
  // Register reads
  // ==========================================================================
  // +freeze_counters marks version 3, whose CTRL bit 2 must read 0 after
  // every reset of the register file.
  //
  // The counters are judged from the first core_rst_n alone on. At power-up
  // core_rst_n is released while the register file still holds its power-up
  // clear, and a netlist takes that unknown clear into every counter although
  // the counters stay 0 whether it is 0 or 1. Earlier reads are only counted.
  bit freeze_bit       = 1'b0;
  bit counters_armed   = 1'b0;
  int register_reads   = 0;
  int unjudged_unknown = 0;

  task automatic read_known(bit [11:0] address, string name, bit judged = 1'b1);
    axi_read(address);
    register_reads++;
    if ($isunknown(read_data) && !judged) begin
      unjudged_unknown++;
      $display("note: %0.3f ns, %s: %s reads %h before the counters are judged", $realtime, phase, name,
               read_data);
    end else if ($isunknown(read_data)) begin
      errors++;
      $display("BENCH FAIL %0.3f ns, %s: %s reads %h", $realtime, phase, name, read_data);
    end
  endtask

  task automatic read_registers();
    read_known(12'h020, "FRAME_COUNT", counters_armed);
    read_known(12'h024, "ALIGN_ERRORS", counters_armed);
    read_known(12'h028, "INCOMPLETE_FRAMES", counters_armed);
    read_known(12'h004, "CTRL");
  endtask

  task automatic expect_freeze(bit value);
    read_known(12'h004, "CTRL");
    if (read_data[2] !== value) begin
      errors++;
      $display("BENCH FAIL %0.3f ns, %s: CTRL.freeze_counters reads %b, not %b", $realtime, phase,
               read_data[2], value);
    end
  endtask

  task automatic settle(string name, int cycles = 50);
    phase = name;
    repeat (cycles) @(posedge clk_core);
    repeat (4) begin
      axi_read(12'h008);
      axi_write(12'h00c, 32'hf);
    end
    read_registers();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int timeout_ns;
    timeout_ns = 40000;
    freeze_bit = $test$plusargs("freeze_counters");
    fork
      begin
        #(timeout_ns);
        $display("BENCH FAIL watchdog at %0d ns in %s", timeout_ns, phase);
        $finish;
      end
    join_none
    for (int lane = 0; lane < 4; lane++) begin
      dm_count[lane] = 'x;
      dm_data[lane] = 'x;
    end
    awaddr = 'x;
    wdata = 'x;
    wstrb = 'x;
    araddr = 'x;

    // Joint reset from an unknown start; the falling edge comes after time 0
    // so that asynchronous reset flops see it
    #0.3;
    phase = "joint reset";
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    repeat (20) @(posedge clk_core);
    core_armed = 1'b1;
    check("joint reset");

    // The joint reset holds the divider, so the register file is reset only
    // once clk_cfg runs again. core_rst_n is released first for that reason.
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;
    phase = "cfg_rst_n after the joint reset";
    repeat (8) @(posedge clk_core);
    cfg_armed = 1'b1;
    check("cfg_rst_n");
    cfg_rst_n = 1'b1;

    phase = "after the joint reset";
    read_registers();
    if (freeze_bit)
      expect_freeze(1'b0);

    // Every lane enabled on clk_hb, in traffic long enough for a frame out
    phase = "configuration";
    for (int lane = 0; lane < 4; lane++) begin
      axi_write(12'h100 + 12'h10 * lane, {11'h0, 5'd2, 1'b0, 3'd7, 8'h20, 2'd2, 1'b0, 1'b1});
      axi_write(12'h104 + 12'h10 * lane, 32'hb2e1_4d3c);
    end
    axi_write(12'h010, 32'hf);
    fork
      drive_lanes();
    join_none
    settle("traffic", 1200);

    // Each reset alone, in traffic
    core_rst_n = 1'b0;
    counters_armed = 1'b1;
    settle("core_rst_n alone");
    core_rst_n = 1'b1;
    settle("after core_rst_n");

    // The freeze is set before the register file's own reset clears it
    if (freeze_bit) begin
      phase = "freeze before cfg_rst_n";
      axi_read(12'h004);
      axi_write(12'h004, read_data & ~32'h2 | 32'h4);
      expect_freeze(1'b1);
    end
    cfg_rst_n = 1'b0;
    phase = "cfg_rst_n alone";
    repeat (50) @(posedge clk_core);
    cfg_rst_n = 1'b1;
    phase = "after cfg_rst_n";
    if (freeze_bit)
      expect_freeze(1'b0);
    settle("after cfg_rst_n");

    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b0;
      settle($sformatf("lane_rst_n[%0d] alone", lane));
      lane_rst_n[lane] = 1'b1;
      settle($sformatf("after lane_rst_n[%0d]", lane));
    end

    $display("%0d control outputs watched from the joint reset to %0.1f ns", $bits(core_controls) +
             $bits(cfg_controls) + $bits(lane_controls), $realtime);
    $display("%0d rows popped from lane 0, %0d fec beats", row_pops, fec_beats);
    $display("%0d register reads of the counters and CTRL, %0d unknown before the counters are judged, freeze bit %s",
             register_reads, unjudged_unknown, freeze_bit ? "checked" : "not checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d unknown values or wrong reads", errors);
    $finish;
  end

endmodule
