// ----------------------------------------------------------------------------
// ilv_llr_unpack.sv : beat LLRs to 6-bit signed values
// ----------------------------------------------------------------------------
module ilv_llr_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   format,
  input  logic         in_valid,
  input  logic [5:0]   in_count,
  input  logic [191:0] in_data,
  output logic         out_valid,
  output logic         out_full,
  output logic [5:0]   out_count,
  output logic [191:0] out_llr
);

  localparam int LLRS = 32;

  logic [191:0] llr;
  logic [5:0]   count;
  logic         data_clk;

  // Field select by format
  always_comb begin
    for (int i = 0; i < LLRS; i++) begin
      case (format)
        2'd0:    llr[6*i +: 6] = {{2{in_data[4*i+3]}}, in_data[4*i +: 4]};
        2'd1:    llr[6*i +: 6] = {in_data[5*i+4], in_data[5*i +: 5]};
        default: llr[6*i +: 6] = in_data[6*i +: 6];
      endcase
    end
  end

  // Counts above 32 are out of range and are taken as a full beat
  assign count = (in_count > 6'd32) ? 6'd32 : in_count;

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
    out_full  <= count[5];
    out_count <= count;
    out_llr   <= llr;
  end

endmodule
