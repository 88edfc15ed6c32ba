// ----------------------------------------------------------------------------
// ilv_pin_monitors.sv : SRAM and lane clock pin checks for ilv_tb
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// ============================================================================
// Shared state
// ============================================================================
// The monitors are bound to the SRAM macro and to the kit's OR cell, whose
// instances keep their names in the RTL and in every netlist. Each finds its
// bank or lane in its own instance path.
package ilv_pin_pkg;

  localparam int BANKS = 8;
  localparam int LANES = 4;

  int          sram_monitors  [BANKS] = '{default: 0};
  int unsigned sram_writes    [BANKS] = '{default: 0};
  int unsigned sram_reads     [BANKS] = '{default: 0};
  int unsigned fill_rows      [BANKS] = '{default: 0};
  int unsigned full_writes    [BANKS] = '{default: 0};
  int unsigned cut_fills      [BANKS] = '{default: 0};
  int unsigned cut_writes     [BANKS] = '{default: 0};
  bit [BANKS-1:0] sram_enable  = '0;
  bit [BANKS-1:0] sram_write   = '0;

  int          clock_monitors [LANES] = '{default: 0};
  longint      clock_edges    [LANES] = '{default: 0};
  realtime     clock_rises    [LANES][$];
  bit          clock_checks    = 1'b0;
  realtime     clock_min_pulse = 0.5;
  int          errors          = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The digit after the last "prefix" in a path, or -1
  function automatic int path_index(string path, string prefix);
    int found;
    found = -1;
    for (int i = 0; i + prefix.len() < path.len(); i++)
      if (path.substr(i, i + prefix.len() - 1) == prefix &&
          path[i + prefix.len()] >= "0" && path[i + prefix.len()] <= "9")
        found = int'(path[i + prefix.len()]) - int'("0");
    return found;
  endfunction

  function automatic void clear_counts();
    foreach (sram_writes[bank]) begin
      sram_writes[bank] = 0;
      sram_reads[bank]  = 0;
      fill_rows[bank]   = 0;
      full_writes[bank] = 0;
      cut_fills[bank]   = 0;
      cut_writes[bank]  = 0;
    end
  endfunction

endpackage

// ============================================================================
// SRAM macro
// ============================================================================
module ilv_sram_monitor (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  import ilv_pin_pkg::*;

  int bank = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    if (path_has(path, ".u_ram."))
      bank = path_index(path, "u_bank");
    if (bank >= 0)
      sram_monitors[bank]++;
  end

  // Sampled at the falling edge, ahead of the rising edge that acts on them
  always @(negedge clk)
    if (bank >= 0) begin
      sram_enable[bank] = ce_in === 1'b1;
      sram_write[bank]  = ce_in === 1'b1 && we_in === 1'b1;
      if (ce_in === 1'b1 && we_in === 1'b1) begin
        sram_writes[bank]++;
        count_fill();
      end else if (ce_in === 1'b1) begin
        sram_reads[bank]++;
      end
    end

  // Fills of the bank's set. Row 0 is the only row that writes address
  // (bank mod 4), so a write there ends a fill that has not reached 256 rows.
  function automatic void count_fill();
    if (addr_in === 8'(bank % 4)) begin
      if (fill_rows[bank] != 0) begin
        cut_fills[bank]++;
        cut_writes[bank] += fill_rows[bank];
        if (bank % 4 == 0)
          $display("[%0.3f ns] pin checks: set %0d cut after %0d rows at the SRAM pins", $realtime, bank / 4,
                   fill_rows[bank]);
      end
      fill_rows[bank] = 1;
    end else begin
      fill_rows[bank]++;
    end
    if (fill_rows[bank] == 256) begin
      full_writes[bank] += 256;
      fill_rows[bank] = 0;
    end
  endfunction

endmodule

// ============================================================================
// Lane clock mux output
// ============================================================================
// Bound to every instance of the kit's OR cell, of which only the mux's own
// output OR (u_clock_mux.u_or) takes part.
module ilv_lane_clock_monitor (
  input logic A,
  input logic B,
  input logic Y
);

  import ilv_pin_pkg::*;

  int      lane      = -1;
  realtime rise_time = -1.0;
  realtime fall_time = -1.0;

  initial begin
    string path;
    path = $sformatf("%m");
    if (path_has(path, "u_clock_mux.u_or."))
      lane = path_index(path, "u_lane");
    if (lane >= 0)
      clock_monitors[lane]++;
  end

  // Pulse widths
  always @(posedge Y)
    if (lane >= 0) begin
      if (clock_checks && fall_time >= 0.0 && $realtime - fall_time < clock_min_pulse)
        fail($sformatf("lane %0d clock low for %0.3f ns", lane, $realtime - fall_time));
      rise_time = $realtime;
      clock_edges[lane]++;
      clock_rises[lane].push_back($realtime);
      if (clock_rises[lane].size() > 64)
        void'(clock_rises[lane].pop_front());
    end

  always @(negedge Y)
    if (lane >= 0) begin
      if (clock_checks && rise_time >= 0.0 && $realtime - rise_time < clock_min_pulse)
        fail($sformatf("lane %0d clock high for %0.3f ns", lane, $realtime - rise_time));
      fall_time = $realtime;
    end

  // Break before make: the branches never pass their clocks together
  always @(A or B)
    if (lane >= 0 && clock_checks && A === 1'b1 && B === 1'b1)
      fail($sformatf("lane %0d clock mux passes clk_hb and clk_lb together", lane));

endmodule

// ============================================================================
// Checks against the testbench
// ============================================================================
// Reads the testbench's clocks, resets, AXI4-Lite bus and model by name.
module ilv_pin_checks;

  import ilv_pin_pkg::*;

  localparam realtime HB_PERIOD   = 1.111;
  localparam realtime LB_PERIOD   = 1.333;
  localparam int      OLD_CYCLES  = 3;
  localparam int      NEW_CYCLES  = 3;
  localparam int      STEADY      = 6;

  bit      started = 1'b0;
  int      switches = 0;
  int      reset_checks = 0;
  realtime hb_rises [$];
  realtime lb_rises [$];

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------
  // Every bank and lane must have exactly one monitor, or the checks cannot
  // run. Counts start when the testbench starts checking, after reset.
  always @(posedge ilv_tb.checking)
    if (!started) begin
      started = 1'b1;
      foreach (sram_monitors[bank])
        if (sram_monitors[bank] != 1)
          fail($sformatf("%0d monitors on the SRAM of bank %0d, expected 1", sram_monitors[bank], bank));
      foreach (clock_monitors[lane])
        if (clock_monitors[lane] != 1)
          fail($sformatf("%0d monitors on the clock mux OR of lane %0d, expected 1", clock_monitors[lane], lane));
      clock_min_pulse = HB_PERIOD / 2.0 - 0.001;
      void'($value$plusargs("pin_min_pulse_ns=%f", clock_min_pulse));
      clock_checks = 1'b1;
      clear_counts();
      ilv_tb.frames.clear_bank_counts();
      clear_model_fills();
    end

  // --------------------------------------------------------------------------
  // SRAM access pattern
  // --------------------------------------------------------------------------
  // Rows of the four lanes are written to the four banks of a set in one
  // cycle, and a beat reads the four banks of a set in one cycle. A bank that
  // writes or reads alone, or writes while its set reads, breaks the scheme.
  always @(posedge ilv_tb.clk_core)
    if (started && ilv_tb.checking && !ilv_tb.core_in_reset)
      for (int set = 0; set < 2; set++) begin
        bit [3:0] writes;
        bit [3:0] reads;
        writes = sram_write[4 * set +: 4];
        reads  = sram_enable[4 * set +: 4] & ~writes;
        if ((writes != 4'h0 && writes != 4'hF) || (reads != 4'h0 && reads != 4'hF))
          fail($sformatf("set %0d banks %0d to %0d write %4b and read %4b (bank 0 on the right)",
                         set, 4 * set, 4 * set + 3, writes, reads));
      end

  // Counts restart in a core reset, once the bank interfaces have cleared
  always @(negedge ilv_tb.clk_core) begin
    int cycles;
    if (ilv_tb.core_rst_n !== 1'b0)
      cycles = 0;
    else if (++cycles == 4) begin
      clear_counts();
      ilv_tb.frames.clear_bank_counts();
      clear_model_fills();
    end
  end

  // --------------------------------------------------------------------------
  // Sets cut off in the model
  // --------------------------------------------------------------------------
  // A set that ends incomplete holds the rows popped before the lane's
  // first row arrived. How many of them a lane reset leaves in the FIFO
  // depends on the crossing latency, which the model shortens, so writes
  // of cut sets are counted apart and only writes of full sets must agree.
  int unsigned model_cut_fills  [BANKS];
  int unsigned model_cut_writes [BANKS];
  int          model_incomplete = 0;
  ilv_model_pkg::frame_model model_seen;

  function automatic void clear_model_fills();
    foreach (model_cut_fills[bank]) begin
      model_cut_fills[bank]  = 0;
      model_cut_writes[bank] = 0;
    end
    model_seen       = ilv_tb.frames;
    model_incomplete = ilv_tb.frames.incomplete_frames;
  endfunction

  always @(negedge ilv_tb.clk_core)
    if (started && ilv_tb.frames != null) begin
      if (ilv_tb.frames != model_seen) begin
        model_seen       = ilv_tb.frames;
        model_incomplete = ilv_tb.frames.incomplete_frames;
      end else if (ilv_tb.frames.incomplete_frames != model_incomplete) begin
        model_incomplete = ilv_tb.frames.incomplete_frames;
        for (int offset = 0; offset < 4; offset++) begin
          model_cut_fills[4 * ilv_tb.frames.write_set + offset]++;
          model_cut_writes[4 * ilv_tb.frames.write_set + offset] += ilv_tb.frames.write_row;
        end
        $display("[%0.3f ns] pin checks: set %0d cut after %0d rows in the model", $realtime,
                 ilv_tb.frames.write_set, ilv_tb.frames.write_row);
      end
    end

  function automatic int unsigned model_open_rows(int bank);
    if (ilv_tb.frames.writing && ilv_tb.frames.write_set == bank / 4)
      return ilv_tb.frames.write_row;
    return 0;
  endfunction

  // Writes of full sets, cut sets and reads of each bank against the model
  final
    if (started) begin
      int unsigned writes;
      int unsigned reads;
      int unsigned cut_rows;
      int unsigned model_cut_rows;
      writes         = 0;
      reads          = 0;
      cut_rows       = 0;
      model_cut_rows = 0;
      foreach (sram_writes[bank]) begin
        int unsigned model_open;
        int unsigned model_full;
        int unsigned sram_cut;
        int unsigned model_cut;
        model_open = model_open_rows(bank);
        model_full = ilv_tb.frames.bank_writes[bank] - model_cut_writes[bank] - model_open;
        sram_cut   = cut_fills[bank] + (fill_rows[bank] != 0);
        model_cut  = model_cut_fills[bank] + (model_open != 0);
        if (full_writes[bank] != model_full || sram_reads[bank] != ilv_tb.frames.bank_reads[bank])
          fail($sformatf("bank %0d took %0d writes of full sets and %0d reads, the model %0d writes and %0d reads",
                         bank, full_writes[bank], sram_reads[bank], model_full, ilv_tb.frames.bank_reads[bank]));
        if (sram_cut != model_cut)
          fail($sformatf("bank %0d had %0d cut or open sets, the model %0d", bank, sram_cut, model_cut));
        writes         += sram_writes[bank];
        reads          += sram_reads[bank];
        cut_rows       += cut_writes[bank] + fill_rows[bank];
        model_cut_rows += model_cut_writes[bank] + model_open;
      end
      $display("pin checks: %0d SRAM writes (%0d in cut sets, the model %0d) and %0d reads since the last reset, %0d clock switches, %0d lane resets",
               writes, cut_rows, model_cut_rows, reads, switches, reset_checks);
    end

  // --------------------------------------------------------------------------
  // Lane clock stopped in lane reset
  // --------------------------------------------------------------------------
  // The branch flops are reset asynchronously, so no lane clock edge comes
  // later than one branch period after the assertion until the release.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_reset
    always @(negedge ilv_tb.lane_rst_n[lane])
      if (started) begin
        longint edges;
        #(LB_PERIOD + 0.01);
        edges = clock_edges[lane];
        wait (ilv_tb.lane_rst_n[lane] !== 1'b0);
        if (clock_edges[lane] != edges)
          fail($sformatf("lane %0d clock gave %0d edges in lane reset", lane, clock_edges[lane] - edges));
        reset_checks++;
      end
  end

  // --------------------------------------------------------------------------
  // Clock switches
  // --------------------------------------------------------------------------
  // A write to LANEn_CTRL lands one clk_cfg cycle after both channels have
  // been accepted. A change of clk_sel then switches the lane's mux.
  always @(posedge ilv_tb.clk_hb)
    hb_rises.push_back($realtime);

  always @(posedge ilv_tb.clk_lb)
    lb_rises.push_back($realtime);

  always @(posedge ilv_tb.clk_core) begin
    while (hb_rises.size() > 0 && hb_rises[0] < $realtime - 200.0)
      void'(hb_rises.pop_front());
    while (lb_rises.size() > 0 && lb_rises[0] < $realtime - 200.0)
      void'(lb_rises.pop_front());
  end

  bit         aw_held = 1'b0;
  bit         w_held  = 1'b0;
  bit [11:0]  write_address;
  bit [31:0]  write_data;
  bit [3:0]   write_strobe;
  bit [3:0]   select = '0;

  always @(posedge ilv_tb.cfg_clk_o) begin
    bit aw_now;
    bit w_now;
    if (!ilv_tb.cfg_rst_n || ilv_tb.cfg_reset_window) begin
      aw_held = 1'b0;
      w_held  = 1'b0;
      select  = '0;
    end else begin
      if (aw_held && w_held) begin
        aw_held = 1'b0;
        w_held  = 1'b0;
        if (write_address[11:8] == 4'h1 && write_address[3:0] == 4'h0 && write_address[7:6] == 2'b00 &&
            write_strobe[0]) begin
          int lane;
          lane = int'(write_address[5:4]);
          if (write_data[1] != select[lane]) begin
            select[lane] = write_data[1];
            if (started)
              fork
                check_switch(lane, select[lane], $realtime);
              join_none
          end
        end
      end
      aw_now = ilv_tb.axi_awvalid && ilv_tb.s_axi_awready;
      w_now  = ilv_tb.axi_wvalid && ilv_tb.s_axi_wready;
      if (aw_now) begin
        aw_held = 1'b1;
        write_address = ilv_tb.axi_awaddr;
      end
      if (w_now) begin
        w_held = 1'b1;
        write_data   = ilv_tb.axi_wdata;
        write_strobe = ilv_tb.axi_wstrb;
      end
    end
  end

  function automatic bit passed(realtime moment, int lane);
    foreach (clock_rises[lane][i])
      if (clock_rises[lane][i] > moment - 0.0005 && clock_rises[lane][i] < moment + 0.0005)
        return 1'b1;
    return 1'b0;
  endfunction

  // Old cycles count old-clock edges after the select change up to the first
  // that no longer reaches the lane clock. New cycles count new-clock edges
  // after the last old pulse up to the first new pulse. The old branch's
  // enable falls at its last pulse and crosses two select flops of the new
  // branch, whose gate then passes the third edge, so fewer than 3 new cycles
  // means the interlock was bypassed.
  task automatic check_switch(int lane, bit to_lb, realtime select_time);
    realtime old_period;
    realtime new_period;
    realtime last_old;
    realtime first_new;
    realtime old_edges [$];
    realtime new_edges [$];
    int      old_cycles;
    int      new_cycles;
    int      steady;

    old_period = to_lb ? HB_PERIOD : LB_PERIOD;
    new_period = to_lb ? LB_PERIOD : HB_PERIOD;
    #((OLD_CYCLES + NEW_CYCLES + STEADY + 4) * LB_PERIOD);
    old_edges = to_lb ? hb_rises : lb_rises;
    new_edges = to_lb ? lb_rises : hb_rises;

    last_old = select_time;
    old_cycles = 0;
    foreach (old_edges[i])
      if (old_edges[i] > select_time) begin
        old_cycles++;
        if (!passed(old_edges[i], lane))
          break;
        last_old = old_edges[i];
      end

    first_new = -1.0;
    new_cycles = 0;
    steady = 0;
    foreach (new_edges[i])
      if (new_edges[i] > last_old) begin
        if (first_new < 0.0) begin
          new_cycles++;
          if (passed(new_edges[i], lane))
            first_new = new_edges[i];
        end else if (steady < STEADY) begin
          if (!passed(new_edges[i], lane))
            fail($sformatf("lane %0d lost a %s edge at %0.3f ns after its switch", lane,
                           to_lb ? "clk_lb" : "clk_hb", new_edges[i]));
          steady++;
        end
      end

    switches++;
    if (ilv_tb.verbose)
      $display("[%0.3f ns] lane %0d switch to %s at %0.3f ns: %0d old cycles, %0d new cycles", $realtime, lane,
               to_lb ? "clk_lb" : "clk_hb", select_time, old_cycles, new_cycles);
    if (old_cycles > OLD_CYCLES)
      fail($sformatf("lane %0d old clock ran %0d cycles after the select change at %0.3f ns", lane, old_cycles,
                     select_time));
    if (first_new < 0.0 || new_cycles > NEW_CYCLES)
      fail($sformatf("lane %0d new clock took %0d cycles to appear after the select change at %0.3f ns", lane,
                     new_cycles, select_time));
    else if (new_cycles < 3)
      fail($sformatf("lane %0d new clock appeared %0d cycles after the last old pulse, before its select flops saw the old branch stop",
                     lane, new_cycles));
    else if (first_new - select_time > OLD_CYCLES * old_period + NEW_CYCLES * new_period)
      fail($sformatf("lane %0d switch took %0.3f ns", lane, first_new - select_time));
  endtask

endmodule

// ============================================================================
// Binds
// ============================================================================
bind fakeram_256x128 ilv_sram_monitor u_sram_monitor (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

bind OR2x2_ASAP7_75t_R ilv_lane_clock_monitor u_clock_monitor (
  .A (A),
  .B (B),
  .Y (Y)
);

bind ilv_tb ilv_pin_checks u_pin_checks ();
