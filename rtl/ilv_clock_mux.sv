// ----------------------------------------------------------------------------
// ilv_clock_mux.sv : glitch-free lane clock select, clk_hb or clk_lb
// ----------------------------------------------------------------------------
module ilv_clock_mux (
  input  logic clk_hb,
  input  logic clk_lb,
  input  logic select,
  input  logic lane_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_out
);

  logic hb_rst_n;
  logic lb_rst_n;
  logic hb_select_stage1;
  logic hb_select_stage2;
  logic lb_select_stage1;
  logic lb_select_stage2;
  logic hb_gated;
  logic lb_gated;

  // Branch resets
  // The lane reset synchronizer runs on clk_out, which is stopped in reset,
  // so each branch releases its own flops on its own source clock.
  ilv_reset_sync u_hb_reset_sync (
    .clk       (clk_hb),
    .rst_in_n  (lane_rst_n),
    .test_mode (test_mode),
    .rst_out_n (hb_rst_n)
  );

  ilv_reset_sync u_lb_reset_sync (
    .clk       (clk_lb),
    .rst_in_n  (lane_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lb_rst_n)
  );

  // clk_hb branch, select = 0
  always_ff @(posedge clk_hb or negedge hb_rst_n) begin
    if (!hb_rst_n) begin
      hb_select_stage1 <= 1'b0;
      hb_select_stage2 <= 1'b0;
    end else begin
      hb_select_stage1 <= !select && !lb_select_stage2;
      hb_select_stage2 <= hb_select_stage1;
    end
  end

  ilv_clock_gate u_hb_gate (
    .clk         (clk_hb),
    .enable      (hb_select_stage2),
    .test_enable (scan_en),
    .clk_gated   (hb_gated)
  );

  // clk_lb branch, select = 1
  always_ff @(posedge clk_lb or negedge lb_rst_n) begin
    if (!lb_rst_n) begin
      lb_select_stage1 <= 1'b0;
      lb_select_stage2 <= 1'b0;
    end else begin
      lb_select_stage1 <= select && !hb_select_stage2;
      lb_select_stage2 <= lb_select_stage1;
    end
  end

  ilv_clock_gate u_lb_gate (
    .clk         (clk_lb),
    .enable      (lb_select_stage2),
    .test_enable (scan_en),
    .clk_gated   (lb_gated)
  );

  // Output OR
  OR2x2_ASAP7_75t_R u_or (
    .A (hb_gated),
    .B (lb_gated),
    .Y (clk_out)
  );

endmodule
