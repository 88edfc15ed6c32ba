// ----------------------------------------------------------------------------
// ilv_column_shuffle.sv : LLR column permutation to the decoder
// ----------------------------------------------------------------------------
module ilv_column_shuffle (
  input  logic [3:0][127:0] read_data,
  input  logic              identity,
  output logic [511:0]      shuffled
);

  // LLR i of word j goes to column 4i + j, so each group of four columns
  // holds one LLR of every carrier.
  logic [511:0] interleaved;

  always_comb begin
    for (int llr = 0; llr < 32; llr++) begin
      for (int word = 0; word < 4; word++) begin
        interleaved[4 * (4 * llr + word) +: 4] = read_data[word][4 * llr +: 4];
      end
    end
  end

  assign shuffled = identity ? read_data : interleaved;

endmodule
