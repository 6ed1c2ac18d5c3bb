// ============================================================================
// AND2x2_ASAP7_75t_L.v : and cell model for the project's own simulations
// ============================================================================
module AND2x2_ASAP7_75t_L (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = A & B;

endmodule
