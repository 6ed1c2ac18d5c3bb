// ============================================================================
// cse_clkgen.v : clock roots, divider phases and domain resets
// ============================================================================
module cse_clkgen (
  input  wire clk_core,
  input  wire clk_ring,
  input  wire clk_scan,
  input  wire test_mode,
  input  wire scan_en,
  input  wire rst_core_n,
  input  wire rst_ring_n,
  output wire clk_core_root,
  output wire clk_half_root,
  output wire clk_quarter_root,
  output wire clk_ring_root,
  output reg  half_phase,
  output reg  quarter_phase,
  output wire core_reset,
  output wire half_reset,
  output wire quarter_reset,
  output wire ring_reset,
  input  wire llr_clear_done,
  input  wire measure_clear_done,
  output reg  engine_ready
);

  // --------------------------------------------------------------------------
  // Root multiplexers
  // --------------------------------------------------------------------------
  wire clk_core_selected;

  cse_clock_mux u_core_mux (
    .clk_functional (clk_core),
    .clk_test       (clk_scan),
    .select_test    (test_mode),
    .clk_out        (clk_core_selected)
  );

  cse_clock_mux u_ring_mux (
    .clk_functional (clk_ring),
    .clk_test       (clk_scan),
    .select_test    (test_mode),
    .clk_out        (clk_ring_root)
  );

  // --------------------------------------------------------------------------
  // Reset request
  // --------------------------------------------------------------------------
  wire reset_request;

  cse_reset_sync u_core_reset_sync (
    .clk       (clk_core_selected),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .reset     (reset_request)
  );

  cse_reset_sync u_ring_reset_sync (
    .clk       (clk_ring_root),
    .reset_n   (rst_ring_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // --------------------------------------------------------------------------
  // Phase counter and gate enables
  // --------------------------------------------------------------------------
  // The core gate enable is a register like the divided ones, so that the
  // three roots have the same cell and the same enable timing.
  reg  [1:0] phase;
  wire [1:0] phase_next;
  reg        core_enable;

  assign phase_next = phase + 2'd1;

  always @(posedge clk_core_selected) begin
    if (reset_request) begin
      phase         <= 2'd0;
      half_phase    <= 1'b0;
      quarter_phase <= 1'b0;
      core_enable   <= 1'b1;
    end else begin
      phase         <= phase_next;
      half_phase    <= phase_next[0];
      quarter_phase <= &phase_next;
      core_enable   <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Root gates
  // --------------------------------------------------------------------------
  cse_clock_gate u_core_gate (
    .clk         (clk_core_selected),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_core_root)
  );

  cse_clock_gate u_half_gate (
    .clk         (clk_core_selected),
    .enable      (half_phase),
    .test_enable (scan_en),
    .gated_clk   (clk_half_root)
  );

  cse_clock_gate u_quarter_gate (
    .clk         (clk_core_selected),
    .enable      (quarter_phase),
    .test_enable (scan_en),
    .gated_clk   (clk_quarter_root)
  );

  // --------------------------------------------------------------------------
  // Domain reset release
  // --------------------------------------------------------------------------
  // The divided clocks stop while the request is high. The domain reset is
  // held for two more quarter periods, so that every divided register sees
  // it, and is released on a quarter edge for all three domains at once.
  reg [1:0] release_count;
  reg       domain_reset;

  always @(posedge clk_core_selected) begin
    if (reset_request) begin
      release_count <= 2'd0;
      domain_reset  <= 1'b1;
    end else if (quarter_phase && domain_reset) begin
      release_count <= release_count + 2'd1;
      domain_reset  <= (release_count != 2'd1);
    end
  end

  cse_test_mux u_core_reset_bypass (
    .select_test      (test_mode),
    .value_test       (~rst_core_n),
    .value_functional (domain_reset),
    .value_out        (core_reset)
  );

  assign half_reset    = core_reset;
  assign quarter_reset = core_reset;

  // --------------------------------------------------------------------------
  // Engine readiness
  // --------------------------------------------------------------------------
  // Kept on the running clock, because the divided domains are stopped while
  // the reset request is high and their registers are unknown until then.
  // The ring node takes this through its synchronizer, so it must be known
  // from the first cycle of a reset.
  always @(posedge clk_core_selected) begin
    if (reset_request || domain_reset)
      engine_ready <= 1'b0;
    else
      engine_ready <= llr_clear_done & measure_clear_done;
  end

endmodule
