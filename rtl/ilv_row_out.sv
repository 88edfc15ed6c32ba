// ----------------------------------------------------------------------------
// ilv_row_out.sv : row register on clk_core
// ----------------------------------------------------------------------------
module ilv_row_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic         head_first,
  input  logic [127:0] head_data,
  output logic         head_take,
  input  logic         row_pop,
  output logic         row_valid,
  output logic         row_first,
  output logic [127:0] row_data
);

  logic load;
  logic data_clk;

  // Load control
  // row_pop arrives late in the cycle. The next head is already at the FIFO
  // mux output, so row_pop only drives the clock gate enable below and the
  // enables of a few control flops.
  assign load      = !row_valid || row_pop;
  assign head_take = head_valid && load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
    end else if (load) begin
      row_valid <= head_valid;
      row_first <= head_valid && head_first;
    end
  end

  // Row data
  ilv_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    row_data <= head_data;
  end

endmodule
