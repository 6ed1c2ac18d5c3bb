// ============================================================================
// cse_test_mux.v : test-mode bypass multiplexer wrapper
// ============================================================================
module cse_test_mux (
  input  wire select_test,
  input  wire value_test,
  input  wire value_functional,
  output wire value_out
);

  wire select_functional;

  // Built from cells, so that synthesis cannot add a term in which the
  // test value passes with the select low. Case analysis on select_test
  // then cuts the test path in functional mode.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x1_ASAP7_75t_L u_cell (
    .A1 (select_test),
    .A2 (value_test),
    .B1 (select_functional),
    .B2 (value_functional),
    .Y  (value_out)
  );

endmodule
