// ----------------------------------------------------------------------------
// ilv_lane_config.sv : lane enable synchronizer and configuration copy
// ----------------------------------------------------------------------------
module ilv_lane_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_format,
  input  logic [7:0]  cfg_scale,
  input  logic [2:0]  cfg_sat,
  input  logic [31:0] cfg_marker,
  input  logic [4:0]  cfg_tolerance,
  output logic        lane_enable,
  output logic [1:0]  format,
  output logic [7:0]  scale,
  output logic [2:0]  sat,
  output logic [31:0] marker,
  output logic [4:0]  tolerance
);

  logic enable_sync;
  logic config_clk;

  // Enable crossing
  ilv_sync #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk      (clk),
    .data_in  (cfg_enable),
    .data_out (enable_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 1'b0;
    end else begin
      lane_enable <= enable_sync;
    end
  end

  // Configuration copy
  // The cfg_* inputs are quasi-static and are sampled without synchronizers,
  // only while the lane is disabled, when software keeps them stable.
  ilv_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (!lane_enable),
    .test_enable (scan_en),
    .clk_gated   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    format    <= cfg_format;
    scale     <= cfg_scale;
    sat       <= cfg_sat;
    marker    <= cfg_marker;
    tolerance <= cfg_tolerance;
  end

endmodule
