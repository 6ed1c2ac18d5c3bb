// ============================================================================
// cse_scan_ports.v : scan output gates
// ============================================================================
module cse_scan_ports (
  input  wire        test_mode,
  output wire [15:0] scan_out
);

  // Each chain's last flip-flop is stitched to a gate's B input after
  // placement. The gates hold scan_out low in functional mode, where test_mode
  // is low, so no functional register drives an untimed output.
  genvar chain;

  generate
    for (chain = 0; chain < 16; chain = chain + 1) begin : g_chain
      AND2x2_ASAP7_75t_L u_gate (
        .A (test_mode),
        .B (1'b0),
        .Y (scan_out[chain])
      );
    end
  endgenerate

endmodule
