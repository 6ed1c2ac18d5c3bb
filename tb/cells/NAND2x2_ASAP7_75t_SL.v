// ============================================================================
// NAND2x2_ASAP7_75t_SL.v : NAND gate model for the project's own simulations
// ============================================================================
module NAND2x2_ASAP7_75t_SL (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = ~(A & B);

endmodule
