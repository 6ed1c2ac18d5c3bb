// ============================================================================
// cse_clock_mux.v : test clock multiplexer wrapper
// ============================================================================
module cse_clock_mux (
  input  wire clk_functional,
  input  wire clk_test,
  input  wire select_test,
  output wire clk_out
);

  wire select_functional;
  wire functional_term_n;
  wire test_term_n;

  // Built from two levels of SLVT NAND gates, because the complex cell that
  // synthesis chose for the behavioural multiplexer cost 51 ps of the core
  // clock's insertion delay at SS. The select inverter is off the clock path.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  NAND2x2_ASAP7_75t_SL u_functional_gate (
    .A (clk_functional),
    .B (select_functional),
    .Y (functional_term_n)
  );

  NAND2x2_ASAP7_75t_SL u_test_gate (
    .A (clk_test),
    .B (select_test),
    .Y (test_term_n)
  );

  NAND2x2_ASAP7_75t_SL u_output_gate (
    .A (functional_term_n),
    .B (test_term_n),
    .Y (clk_out)
  );

endmodule
