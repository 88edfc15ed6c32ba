// ----------------------------------------------------------------------------
// OR2x2_ASAP7_75t_R.sv : behavioural OR gate for simulation
// ----------------------------------------------------------------------------
module OR2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A | B;

endmodule
