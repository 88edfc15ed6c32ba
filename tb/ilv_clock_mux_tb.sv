// ----------------------------------------------------------------------------
// ilv_clock_mux_tb.sv : switch timing and pulse widths of the lane clock mux
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ilv_clock_mux_tb;

  // ==========================================================================
  // Clocks and limits
  // ==========================================================================
  localparam realtime HB_HIGH   = 0.555;
  localparam realtime HB_LOW    = 0.556;
  localparam realtime HB_PERIOD = HB_HIGH + HB_LOW;
  localparam realtime LB_HIGH   = 0.666;
  localparam realtime LB_LOW    = 0.667;
  localparam realtime LB_PERIOD = LB_HIGH + LB_LOW;
  localparam int      SWITCHES  = 13;

  // Half the faster period, less the 1 ps resolution of the generated clocks
  realtime min_pulse_ns    = HB_PERIOD / 2.0 - 0.001;
  int      max_old_cycles  = 3;
  int      max_new_cycles  = 3;

  logic clk_hb     = 1'b0;
  logic clk_lb     = 1'b0;
  logic select     = 1'b0;
  logic lane_rst_n = 1'b1;
  bit   hb_running = 1'b1;
  logic clk_out;

  initial begin
    #0.213;
    forever begin
      if (hb_running)
        clk_hb = 1'b1;
      #(HB_HIGH);
      clk_hb = 1'b0;
      #(HB_LOW);
    end
  end

  initial begin
    #0.402;
    forever begin
      clk_lb = 1'b1;
      #(LB_HIGH);
      clk_lb = 1'b0;
      #(LB_LOW);
    end
  end

  ilv_clock_mux dut (
    .clk_hb     (clk_hb),
    .clk_lb     (clk_lb),
    .select     (select),
    .lane_rst_n (lane_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .clk_out    (clk_out)
  );

  // ==========================================================================
  // Edge record
  // ==========================================================================
  int      errors = 0;
  bit      checking = 1'b0;
  realtime hb_rise = -1.0;
  realtime lb_rise = -1.0;
  realtime out_rise = -1.0;
  realtime out_fall = -1.0;
  int      out_source = -1;
  realtime shortest_pulse = 100.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk_hb)
    hb_rise = $realtime;

  always @(posedge clk_lb)
    lb_rise = $realtime;

  // Each output pulse is traced to the source edge that made it
  always @(posedge clk_out) begin
    if (checking && out_fall >= 0.0) begin
      if ($realtime - out_fall < min_pulse_ns)
        fail($sformatf("low pulse of %0.3f ns on clk_out", $realtime - out_fall));
      if ($realtime - out_fall < shortest_pulse)
        shortest_pulse = $realtime - out_fall;
    end
    out_rise = $realtime;
    if (hb_rise == $realtime && lb_rise != $realtime)
      out_source = 0;
    else if (lb_rise == $realtime && hb_rise != $realtime)
      out_source = 1;
    else
      out_source = 2;
  end

  always @(negedge clk_out) begin
    if (checking && out_rise >= 0.0) begin
      if ($realtime - out_rise < min_pulse_ns)
        fail($sformatf("high pulse of %0.3f ns on clk_out", $realtime - out_rise));
      if ($realtime - out_rise < shortest_pulse)
        shortest_pulse = $realtime - out_rise;
    end
    out_fall = $realtime;
  end

  // ==========================================================================
  // Switch measurement
  // ==========================================================================
  // Old cycles count old-clock edges after the select change up to the first
  // one that no longer reaches the output. New cycles count new-clock edges
  // after the last old pulse up to the first new pulse.
  task automatic measure_switch(bit to_lb, realtime offset);
    realtime select_time;
    realtime last_old_pulse;
    realtime first_new_pulse;
    int      old_cycles;
    int      new_cycles;
    bit      old_stopped;
    realtime old_period;
    realtime new_period;

    old_period = to_lb ? HB_PERIOD : LB_PERIOD;
    new_period = to_lb ? LB_PERIOD : HB_PERIOD;
    if (to_lb)
      @(posedge clk_hb);
    else
      @(posedge clk_lb);
    #(offset);
    select = to_lb;
    select_time = $realtime;
    last_old_pulse = out_rise;
    old_cycles = 0;
    new_cycles = 0;
    old_stopped = 1'b0;
    first_new_pulse = -1.0;

    // Old branch
    while (!old_stopped && old_cycles < 20) begin
      if (to_lb)
        @(posedge clk_hb);
      else
        @(posedge clk_lb);
      #0.02;
      old_cycles++;
      if (out_rise == (to_lb ? hb_rise : lb_rise))
        last_old_pulse = out_rise;
      else
        old_stopped = 1'b1;
    end

    // New branch, counted from the last old pulse
    begin
      realtime new_rise;
      new_rise = to_lb ? lb_rise : hb_rise;
      if (new_rise > last_old_pulse)
        new_cycles = 1;
      if (new_rise > last_old_pulse && out_rise == new_rise)
        first_new_pulse = new_rise;
    end
    while (first_new_pulse < 0.0 && new_cycles < 20) begin
      if (to_lb)
        @(posedge clk_lb);
      else
        @(posedge clk_hb);
      #0.02;
      new_cycles++;
      if (out_rise == (to_lb ? lb_rise : hb_rise))
        first_new_pulse = out_rise;
    end

    $display("switch to %s at %0.3f ns: %0d old cycles, %0d new cycles, %0.3f ns to the first new pulse",
             to_lb ? "clk_lb" : "clk_hb", select_time, old_cycles, new_cycles,
             first_new_pulse - select_time);
    if (old_cycles > max_old_cycles)
      fail($sformatf("old clock ran %0d cycles after the select change, limit %0d", old_cycles, max_old_cycles));
    if (new_cycles > max_new_cycles)
      fail($sformatf("new clock took %0d cycles to appear, limit %0d", new_cycles, max_new_cycles));
    if (first_new_pulse < 0.0 ||
        first_new_pulse - select_time > max_old_cycles * old_period + max_new_cycles * new_period)
      fail($sformatf("switch took %0.3f ns", first_new_pulse - select_time));

    // The new clock then passes every edge
    repeat (6) begin
      if (to_lb)
        @(posedge clk_lb);
      else
        @(posedge clk_hb);
      #0.02;
      if (out_rise != (to_lb ? lb_rise : hb_rise))
        fail("new clock edge missing on clk_out after the switch");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    realtime offset;
    void'($value$plusargs("max_old_cycles=%d", max_old_cycles));
    void'($value$plusargs("max_new_cycles=%d", max_new_cycles));
    void'($value$plusargs("min_pulse_ns=%f", min_pulse_ns));
    fork
      begin
        #2000.0;
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // Quiet in reset, then the selected branch starts. The reset falls after
    // time 0 so that the asynchronous reset flops see an edge.
    #0.1;
    lane_rst_n = 1'b0;
    #12.0;
    if (clk_out !== 1'b0)
      fail("clk_out not low in reset");
    repeat (4) begin
      @(posedge clk_hb);
      #0.02;
      if (out_rise >= 0.0)
        fail("clk_out pulses in reset");
    end
    lane_rst_n = 1'b1;
    begin
      int cycles;
      cycles = 0;
      while (out_rise < 0.0 && cycles < 20) begin
        @(posedge clk_hb);
        #0.02;
        cycles++;
      end
      $display("clk_hb on clk_out %0d cycles after reset release", cycles);
      if (out_rise < 0.0)
        fail("clk_out does not start after reset release");
    end
    repeat (4) @(posedge clk_hb);
    checking = 1'b1;

    // Both directions at several phases of the select change
    for (int trial = 0; trial < SWITCHES; trial++) begin
      offset = 0.05 + 0.097 * trial;
      measure_switch(trial % 2 == 0, offset);
      repeat (5) @(posedge clk_lb);
    end

    // Lane reset with clk_hb stopped while clk_lb is selected (last switch)
    checking = 1'b0;
    hb_running = 1'b0;
    #5.0;
    lane_rst_n = 1'b0;
    #8.0;
    lane_rst_n = 1'b1;
    begin
      int cycles;
      realtime last_rise;
      last_rise = out_rise;
      cycles = 0;
      while (out_rise == last_rise && cycles < 20) begin
        @(posedge clk_lb);
        #0.02;
        cycles++;
      end
      $display("clk_lb on clk_out %0d cycles after reset release with clk_hb stopped", cycles);
      if (out_rise == last_rise)
        fail("clk_out does not restart with the unselected clock stopped");
    end

    $display("shortest pulse %0.3f ns, limit %0.4f ns", shortest_pulse, min_pulse_ns);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
