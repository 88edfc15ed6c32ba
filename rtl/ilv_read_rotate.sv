// ----------------------------------------------------------------------------
// ilv_read_rotate.sv : set select, bank rotation, read register
// ----------------------------------------------------------------------------
module ilv_read_rotate (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [7:0][127:0]     bank_data,
  input  logic                  select_set,
  input  logic [1:0]            select_rotation,
  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic                  beat_identity,

  output logic [3:0][127:0]     read_data,
  output logic                  read_valid,
  output logic                  read_first,
  output logic                  read_last,
  output logic                  read_identity
);

  // --------------------------------------------------------------------------
  // Set select and rotation
  // --------------------------------------------------------------------------
  // This is the one-cycle path from the SRAM clock: word j of beat k takes
  // bank (j + k) mod 4 of the selected set, so that word j holds lane j.
  logic [3:0][127:0] set_data;
  logic [3:0][127:0] rotated;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      set_data[bank] = select_set ? bank_data[bank + 4] : bank_data[bank];
    end
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      rotated[word] = set_data[2'(word) + select_rotation];
    end
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------
  logic data_clock;

  ilv_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .clk_gated   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    read_data     <= rotated;
    read_identity <= beat_identity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
    end else begin
      read_valid <= beat_valid;
      read_first <= beat_first;
      read_last  <= beat_last;
    end
  end

endmodule
