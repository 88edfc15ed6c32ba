// ----------------------------------------------------------------------------
// ilv_clock_div.sv : clk_cfg divide-by-two from clk_core
// ----------------------------------------------------------------------------
module ilv_clock_div (
  input  logic clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic clk_half
);

  logic either_released_n;
  logic reset_n;

  // Held in reset only while both domains are, so that either reset alone
  // still sees clk_cfg edges and can clear its own registers.
  assign either_released_n = core_rst_n | cfg_rst_n;

  ilv_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (either_released_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clk_half <= 1'b0;
    end else begin
      clk_half <= ~clk_half;
    end
  end

endmodule
