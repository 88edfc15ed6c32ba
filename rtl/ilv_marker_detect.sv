// ----------------------------------------------------------------------------
// ilv_marker_detect.sv : marker sign pattern match within tolerance
// ----------------------------------------------------------------------------
module ilv_marker_detect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  marker,
  input  logic [4:0]   tolerance,
  input  logic         in_valid,
  input  logic         in_full,
  input  logic [5:0]   in_count,
  input  logic [191:0] in_llr,
  output logic         out_valid,
  output logic         out_match,
  output logic [5:0]   out_count,
  output logic [191:0] out_llr
);

  localparam int LLRS = 32;

  logic [31:0] difference;
  logic [5:0]  distance;
  logic        match;
  logic        data_clk;

  // Hamming distance of the raw signs
  always_comb begin
    for (int i = 0; i < LLRS; i++) begin
      difference[i] = in_llr[6*i+5] ^ marker[i];
    end
  end

  always_comb begin
    distance = 6'd0;
    for (int i = 0; i < LLRS; i++) begin
      distance = distance + {5'd0, difference[i]};
    end
  end

  assign match = in_full && (distance <= {1'b0, tolerance});

  // Stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  ilv_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_match <= match;
    out_count <= in_count;
    out_llr   <= in_llr;
  end

endmodule
