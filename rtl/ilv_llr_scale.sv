// ----------------------------------------------------------------------------
// ilv_llr_scale.sv : LLR times lane scale, as two partial products
// ----------------------------------------------------------------------------
module ilv_llr_scale (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [7:0]   scale,
  input  logic         in_valid,
  input  logic [191:0] in_llr,
  output logic [351:0] out_high,
  output logic [255:0] out_low
);

  localparam int LLRS = 32;

  logic [351:0] high;
  logic [255:0] low;
  logic         data_clk;

  // Partial products
  // The whole 6 x 8 product left almost no slack in one lane clock cycle at
  // the slow corner, so it is split at LLR bit 3 and summed in the next stage.
  // The low product keeps only its bits 10:3, because its bits 2:0 never carry
  // into the sum.
  always_comb begin
    for (int i = 0; i < LLRS; i++) begin
      logic signed [2:0]  llr_high;
      logic        [2:0]  llr_low;
      logic signed [8:0]  scale_value;
      logic signed [10:0] high_product;
      logic        [10:0] low_product;

      llr_high         = in_llr[6*i+3 +: 3];
      llr_low          = in_llr[6*i +: 3];
      scale_value      = {1'b0, scale};
      high_product     = llr_high * scale_value;
      low_product      = llr_low * scale;
      high[11*i +: 11] = high_product;
      low[8*i +: 8]    = 8'(low_product >> 3);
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
    out_high <= high;
    out_low  <= low;
  end

endmodule
