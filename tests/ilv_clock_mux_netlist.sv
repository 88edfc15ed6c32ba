// ----------------------------------------------------------------------------
// ilv_clock_mux_netlist.sv : lane clock mux taken from the lane netlist
// ----------------------------------------------------------------------------
// Stands in for the RTL mux under the mux testbench. The whole lane netlist
// is placed, and clk_out is the output of the mux's OR cell, ahead of the
// lane clock tree.
module ilv_clock_mux (
  input  logic clk_hb,
  input  logic clk_lb,
  input  logic select,
  input  logic lane_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_out
);

  ilv_lane u_lane (
    .clk_hb      (clk_hb),
    .clk_lb      (clk_lb),
    .clk_core    (1'b0),
    .cfg_clk_sel (select),
    .cfg_enable  (1'b0),
    .lane_rst_n  (lane_rst_n),
    .core_rst_n  (1'b1),
    .row_pop     (1'b0),
    .dm_valid    (1'b0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'h0)
  );

  assign clk_out = u_lane.\u_clock_mux.u_or .Y;

endmodule
