// ----------------------------------------------------------------------------
// ilv_netlist_monitor.sv : unknown bits on fec_data and RDATA
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Bound to ilv_tb in the netlist runs. The testbench compares fec_data and
// RDATA through two-state variables, where an unknown bit reads as 0, so
// this module looks for unknown bits itself, at the points where the
// testbench samples them.
module ilv_netlist_monitor;

  localparam int MAX_REPORTS = 8;

  int      beats        = 0;
  int      beat_unknown = 0;
  int      reads        = 0;
  int      read_unknown = 0;
  realtime core_edge    = 0.0;
  realtime latest       = 0.0;
  int      late_cycles  = 0;
  bit      late         = 1'b0;

  // Changes of fec_* after the clk_core edge at the pin. The testbench
  // samples them at the falling edge, so a later change is not seen in
  // that cycle.
  always @(posedge ilv_tb.clk_core) begin
    core_edge = $realtime;
    late      = 1'b0;
  end

  always @(ilv_tb.fec_valid or ilv_tb.fec_first or ilv_tb.fec_last or ilv_tb.fec_data)
    if (ilv_tb.checking && !ilv_tb.core_in_reset) begin
      if ($realtime - core_edge > latest)
        latest = $realtime - core_edge;
      if ($realtime - core_edge > ilv_tb.core_period / 2.0 && !late) begin
        late = 1'b1;
        late_cycles++;
      end
    end

  // fec_data at the testbench's own sampling edge
  always @(negedge ilv_tb.clk_core)
    if (ilv_tb.checking && !ilv_tb.core_in_reset && ilv_tb.fec_valid === 1'b1) begin
      beats++;
      if ($isunknown(ilv_tb.fec_data)) begin
        beat_unknown++;
        if (beat_unknown <= MAX_REPORTS)
          $display("[%0.3f ns] netlist monitor: fec_data unknown in %0d bits", $realtime,
                   $countbits(ilv_tb.fec_data, 1'bx, 1'bz));
      end
      if (ilv_tb.fec_last === 1'b1)
        $display("[%0.3f ns] netlist monitor: %0d beats, %0d with unknown fec_data bits, %0d reads, %0d with unknown RDATA, fec_* changes up to %0.0f ps after clk_core, in %0d cycles after its falling edge",
                 $realtime, beats, beat_unknown, reads, read_unknown, latest * 1000.0, late_cycles);
    end

  // RDATA at each read handshake, on the testbench's own sampling edge
  always @(negedge ilv_tb.cfg_clk_o)
    if (ilv_tb.s_axi_rvalid === 1'b1 && ilv_tb.axi_rready === 1'b1) begin
      reads++;
      if ($isunknown(ilv_tb.s_axi_rdata)) begin
        read_unknown++;
        if (read_unknown <= MAX_REPORTS)
          $display("[%0.3f ns] netlist monitor: RDATA %b unknown at read %0d", $realtime,
                   ilv_tb.s_axi_rdata, reads);
      end
    end

endmodule

bind ilv_tb ilv_netlist_monitor u_netlist_monitor ();
