// ----------------------------------------------------------------------------
// ilv_output_reg.sv : decoder output register
// ----------------------------------------------------------------------------
module ilv_output_reg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] data_in,
  input  logic         valid_in,
  input  logic         first_in,
  input  logic         last_in,

  output logic [511:0] fec_data,
  output logic         fec_valid,
  output logic         fec_first,
  output logic         fec_last
);

  logic data_clock;

  ilv_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .clk_gated   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    fec_data <= data_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_valid <= 1'b0;
      fec_first <= 1'b0;
      fec_last  <= 1'b0;
    end else begin
      fec_valid <= valid_in;
      fec_first <= first_in;
      fec_last  <= last_in;
    end
  end

endmodule
