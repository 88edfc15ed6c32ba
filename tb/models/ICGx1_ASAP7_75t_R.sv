// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv : behavioural clock gate for simulation
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Transparent while the clock is low
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
