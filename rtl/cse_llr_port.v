// ============================================================================
// cse_llr_port.v : LLR output buffer and pins
// ============================================================================
module cse_llr_port (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         half_phase,
  input  wire         engine_ready,
  input  wire         llr_beat_valid,
  input  wire [127:0] llr_beat_data,
  output reg          llr_beat_taken,
  output reg  [127:0] llr_data,
  output reg          llr_valid,
  input  wire         llr_ready
);

  // ==========================================================================
  // Take from the broadcast-channel unit
  // ==========================================================================
  // A beat is taken at a half edge, at most once a half period, and only
  // into a free spare entry. llr_beat_taken then stays high for one half
  // period.
  reg          spare_valid;
  reg  [127:0] spare_data;
  wire         take;
  wire         move;

  assign take = half_phase & llr_beat_valid & ~llr_beat_taken & ~spare_valid & engine_ready;

  always @(posedge clk) begin
    if (reset)
      llr_beat_taken <= 1'b0;
    else if (half_phase)
      llr_beat_taken <= take;
  end

  // ==========================================================================
  // Buffer control
  // ==========================================================================
  // The output register is loaded only while it is empty, so llr_ready goes
  // into llr_valid alone and not into the 128 data registers. A beat then
  // waits one cycle in the spare register, which is shorter than the half
  // period between takes.
  assign move = ~llr_valid & spare_valid;

  always @(posedge clk) begin
    if (reset) begin
      llr_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (move)
        llr_valid <= 1'b1;
      else if (llr_ready)
        llr_valid <= 1'b0;
      if (take)
        spare_valid <= 1'b1;
      else if (move)
        spare_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Data registers on a gated clock
  // ==========================================================================
  // The enable register sees the offered beat one cycle before the take and
  // the full spare one cycle before the move. It is high in reset so that
  // the data registers see the reset.
  reg  data_enable;
  wire data_clk;

  always @(posedge clk) begin
    if (reset)
      data_enable <= 1'b1;
    else
      data_enable <= llr_beat_valid | spare_valid;
  end

  cse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (reset) begin
      llr_data   <= 128'd0;
      spare_data <= 128'd0;
    end else begin
      if (move)
        llr_data <= spare_data;
      if (take)
        spare_data <= llr_beat_data;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge clk) begin
    if (!reset && (take || move))
      assert (data_enable);
  end

endmodule
