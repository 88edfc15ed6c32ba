// ----------------------------------------------------------------------------
// ilv_lane_input.sv : demapper beat input register
// ----------------------------------------------------------------------------
module ilv_lane_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         scan_en,
  input  logic         dm_valid,
  input  logic [5:0]   dm_count,
  input  logic [191:0] dm_data,
  output logic         beat_valid,
  output logic [5:0]   beat_count,
  output logic [191:0] beat_data
);

  logic         capture_valid;
  logic [5:0]   capture_count;
  logic [191:0] capture_data;
  logic         data_clk;

  // Falling-edge capture
  // The demapper's window counts from the clock edge at the top's port, and
  // the lane clock reaches these flops several hundred picoseconds later.
  // The falling edge samples the middle of the window, so the inputs need no
  // hold padding at either level.
  always_ff @(negedge clk) begin
    capture_valid <= dm_valid;
    capture_count <= dm_count;
    capture_data  <= dm_data;
  end

  // Beat valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= capture_valid && enable;
    end
  end

  // Beat payload
  ilv_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture_valid && enable),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_count <= capture_count;
    beat_data  <= capture_data;
  end

endmodule
