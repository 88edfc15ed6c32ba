// ----------------------------------------------------------------------------
// ilv_scan_tb.sv : shift through every scan chain of a netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ilv_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime PERIOD = 10.0;
  localparam int      WINDOW = 256;

  int cycles = 2048;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design in shift
  // ==========================================================================
`ifdef SCAN_TOP
  ilv_top dut (
    .clk_core   (1'b0),
    .clk_hb     (1'b0),
    .clk_lb     (1'b0),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .lane_rst_n (4'hf),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // The top's test muxes give every lane clock pin scan_clk in shift
  ilv_lane dut (
    .clk_core   (scan_clk),
    .clk_hb     (scan_clk),
    .clk_lb     (scan_clk),
    .core_rst_n (1'b1),
    .lane_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(PERIOD / 2.0) scan_clk = !scan_clk;

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each cycle scan_out is sampled and the next bit applied a quarter period
  // after the rising edge, clear of both clock edges.
  bit   applied [CHAINS][];
  logic sampled [CHAINS][];

  initial begin
    int unsigned state [CHAINS];
    int          errors;
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++) begin
      applied[chain] = new[cycles];
      sampled[chain] = new[cycles];
      state[chain] = 32'h2545_f491 + 32'h9e37_79b9 * chain;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge scan_clk);
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        applied[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // ========================================================================
    // Latency and polarity of each chain
    // ========================================================================
    // The latency is the first shift at which every later sample equals the
    // bit applied that many cycles before, or its complement.
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      bit inverted;
      found = -1;
      for (int latency = 1; latency <= cycles - WINDOW && found < 0; latency++) begin
        bit match;
        inverted = sampled[chain][latency] !== applied[chain][0];
        match = 1'b1;
        for (int cycle = latency; cycle < cycles && match; cycle++)
          match = sampled[chain][cycle] === (applied[chain][cycle - latency] ^ inverted);
        if (match)
          found = latency;
      end
      if (found < 0) begin
        $display("chain %0d no pattern on scan_out within %0d cycles", chain, cycles - WINDOW);
        errors++;
      end else begin
        $display("chain %0d latency %0d inverted %0d", chain, found, inverted);
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d chains", errors);
    $finish;
  end

endmodule
