// ----------------------------------------------------------------------------
// ilv_bank_if.sv : registered SRAM request for one bank
// ----------------------------------------------------------------------------
module ilv_bank_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_request,
  input  logic [7:0]   read_address,

  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_data
);

  // --------------------------------------------------------------------------
  // Control and address
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= write_request | read_request;
      sram_we <= write_request;
    end
  end

  // The address loads every cycle and is selected by the read request, which
  // comes from registers, because the write request settles late in the cycle.
  // A bank of the set being read never takes a write.
  always_ff @(posedge clk) begin
    sram_address <= read_request ? read_address : write_address;
  end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------
  logic data_clock;

  ilv_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .clk_gated   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    sram_data <= write_data;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Reads and writes of one set never meet, since the writer fills the other.
  assert property (@(posedge clk) disable iff (!rst_n) !(write_request && read_request));

endmodule
