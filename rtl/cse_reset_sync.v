// ============================================================================
// cse_reset_sync.v : reset port synchronizer with test bypass
// ============================================================================
module cse_reset_sync (
  input  wire clk,
  input  wire reset_n,
  input  wire test_mode,
  output wire reset
);

  wire reset_synchronized;

  // Assertion and release are both taken through the synchronizer, so that
  // every synchronous reset in the block starts and ends on a timed edge.
  cse_sync u_sync (
    .clk (clk),
    .d   (~reset_n),
    .q   (reset_synchronized)
  );

  cse_test_mux u_bypass (
    .select_test      (test_mode),
    .value_test       (~reset_n),
    .value_functional (reset_synchronized),
    .value_out        (reset)
  );

endmodule
