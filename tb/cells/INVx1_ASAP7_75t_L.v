// ============================================================================
// INVx1_ASAP7_75t_L.v : inverter model for the project's own simulations
// ============================================================================
module INVx1_ASAP7_75t_L (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule
