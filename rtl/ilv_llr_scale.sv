// ----------------------------------------------------------------------------
// ilv_llr_scale.sv : LLR times lane scale, 5 fraction bits
// ----------------------------------------------------------------------------
module ilv_llr_scale (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [7:0]   scale,
  input  logic         in_valid,
  input  logic [191:0] in_llr,
  output logic [319:0] out_product
);

  localparam int LLRS = 32;

  logic [319:0] product;
  logic         data_clk;

  // Products
  // Bits 3:0 of each 14-bit product never reach the rounded value, so only
  // bits 13:4 are kept.
  always_comb begin
    for (int i = 0; i < LLRS; i++) begin
      logic signed [5:0]  llr_value;
      logic signed [8:0]  scale_value;
      logic signed [13:0] full_product;

      llr_value           = in_llr[6*i +: 6];
      scale_value         = {1'b0, scale};
      full_product        = llr_value * scale_value;
      product[10*i +: 10] = 10'(full_product >>> 4);
    end
  end

  // Stage register
  ilv_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_product <= product;
  end

endmodule
