// ----------------------------------------------------------------------------
// ilv_clock_test_mux.sv : scan clock select ahead of a clock root
// ----------------------------------------------------------------------------
module ilv_clock_test_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_n;

  // Kit cells keep fixed pin names for the constraints' case analysis
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_in),
    .A2 (functional_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
