// ----------------------------------------------------------------------------
// ilv_row_out.sv : row register on clk_core
// ----------------------------------------------------------------------------
module ilv_row_out (
  input  logic         clk,
  input  logic         rst_n,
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

  // The FIFO head is already at the mux output, so row_pop only gates loads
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

  always_ff @(posedge clk) begin
    if (head_take) begin
      row_data <= head_data;
    end
  end

endmodule
