// ----------------------------------------------------------------------------
// ilv_llr_saturate.sv : round half up and saturate to 4 bits
// ----------------------------------------------------------------------------
module ilv_llr_saturate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   sat,
  input  logic         in_pack,
  input  logic         in_restart,
  input  logic [5:0]   in_count,
  input  logic [351:0] in_high,
  input  logic [255:0] in_low,
  output logic         out_pack,
  output logic         out_restart,
  output logic [5:0]   out_count,
  output logic [127:0] out_llr
);

  localparam int LLRS = 32;

  logic [127:0] llr;
  logic         data_clk;

  // Sum, round and clamp
  // The partial sum is the product p shifted right by 3, and (p + 16) >>> 5
  // equals (sum + 2) >>> 2 for every p.
  always_comb begin
    logic signed [9:0] limit;

    limit = {7'd0, sat};

    for (int i = 0; i < LLRS; i++) begin
      logic signed [11:0] high;
      logic signed [11:0] low;
      logic signed [9:0]  rounded;

      high    = 12'(signed'(in_high[11*i +: 11]));
      low     = {4'd0, in_low[8*i +: 8]};
      rounded = 10'((high + low + 12'sd2) >>> 2);

      if (rounded > limit) begin
        llr[4*i +: 4] = limit[3:0];
      end else if (rounded < -limit) begin
        llr[4*i +: 4] = -limit[3:0];
      end else begin
        llr[4*i +: 4] = rounded[3:0];
      end
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pack    <= 1'b0;
      out_restart <= 1'b0;
    end else begin
      out_pack    <= in_pack;
      out_restart <= in_restart;
    end
  end

  ilv_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_pack),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_count <= in_count;
    out_llr   <= llr;
  end

endmodule
