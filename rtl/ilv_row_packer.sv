// ----------------------------------------------------------------------------
// ilv_row_packer.sv : 4-bit LLRs into 128-bit rows
// ----------------------------------------------------------------------------
module ilv_row_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         scan_en,
  input  logic         in_pack,
  input  logic         in_restart,
  input  logic [5:0]   in_count,
  input  logic [127:0] in_llr,
  input  logic         row_dropped,
  output logic         row_valid,
  output logic         row_first,
  output logic [127:0] row_data,
  output logic         overflow
);

  localparam int KEPT = 31;

  logic [4:0]   fill;
  logic         first_pending;
  logic [123:0] remainder;
  logic [251:0] accumulator;
  logic [251:0] shifted;
  logic [123:0] keep_mask;
  logic [5:0]   total;
  logic         emit;
  logic         remainder_clk;
  logic         row_clk;

  // Append the beat after the kept LLRs
  assign shifted = {124'd0, in_llr} << {fill, 2'b00};

  always_comb begin
    for (int i = 0; i < KEPT; i++) begin
      keep_mask[4*i +: 4] = {4{5'(i) < fill}};
    end
  end

  assign accumulator = shifted | {128'd0, remainder & keep_mask};
  assign total       = {1'b0, fill} + in_count;
  assign emit        = in_pack && total[5];

  // Fill level and first-row flag
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      fill          <= 5'd0;
      first_pending <= 1'b0;
      row_valid     <= 1'b0;
    end else begin
      row_valid <= emit;

      if (in_restart) begin
        fill          <= 5'd0;
        first_pending <= 1'b1;
      end else if (in_pack) begin
        fill <= total[4:0];

        if (emit) begin
          first_pending <= 1'b0;
        end
      end
    end
  end

  // Kept LLRs
  ilv_clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (in_pack),
    .test_enable (scan_en),
    .clk_gated   (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    remainder <= emit ? accumulator[251:128] : accumulator[123:0];
  end

  // Row register
  ilv_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .clk_gated   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_first <= first_pending;
    row_data  <= accumulator[127:0];
  end

  // Sticky overflow
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow || row_dropped;
    end
  end

endmodule
