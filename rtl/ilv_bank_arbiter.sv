// ----------------------------------------------------------------------------
// ilv_bank_arbiter.sv : lane row to bank write steering
// ----------------------------------------------------------------------------
module ilv_bank_arbiter (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_enable,
  input  logic                  write_set,
  input  logic [7:0]            write_row,
  input  logic [3:0][127:0]     row_data,

  output logic [7:0]            bank_write,
  output logic [3:0][7:0]       bank_address,
  output logic [3:0][127:0]     bank_data
);

  // --------------------------------------------------------------------------
  // Lane to bank map
  // --------------------------------------------------------------------------
  // Row r of lane L goes to bank (L + r) mod 4 of the set, at 4 (r div 4) + L.
  // The map comes from registered row bits, ahead of the late lane data.
  logic [3:0][3:0] lane_to_bank;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        lane_to_bank[lane][bank] = (2'(lane) + write_row[1:0] == 2'(bank));
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_data[bank]    = '0;
      bank_address[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_to_bank[lane][bank]) begin
          bank_data[bank]    = bank_data[bank] | row_data[lane];
          bank_address[bank] = {write_row[7:2], 2'(lane)};
        end
      end
    end
  end

  assign bank_write[3:0] = {4{write_enable & ~write_set}};
  assign bank_write[7:4] = {4{write_enable & write_set}};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  logic [3:0][2:0] bank_hits;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_hits[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        bank_hits[bank] = bank_hits[bank] + 3'(lane_to_bank[lane][bank]);
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) write_enable |-> bank_hits[bank] == 3'd1);
  end

endmodule
