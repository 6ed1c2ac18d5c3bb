// ============================================================================
// cse_llr_port.v : LLR output port, two-entry buffer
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
  output wire [127:0] llr_data,
  output wire         llr_valid,
  input  wire         llr_ready
);

  reg         output_valid;
  reg [127:0] output_data;
  reg         spare_valid;
  reg [127:0] spare_data;

  // A beat is taken at a half edge, at most once a half period, and only
  // into a free entry. llr_beat_taken then stays high for one half period.
  wire take;
  wire transfer;

  assign take     = half_phase && llr_beat_valid && !llr_beat_taken && !spare_valid && engine_ready;
  assign transfer = output_valid && llr_ready;

  always @(posedge clk) begin
    if (reset) begin
      llr_beat_taken <= 1'b0;
    end else if (half_phase) begin
      llr_beat_taken <= take;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else if (!output_valid || transfer) begin
      output_valid <= spare_valid || take;
      spare_valid  <= spare_valid && take;
    end else if (take) begin
      spare_valid  <= 1'b1;
    end
  end

  // Data registers
  reg  data_enable;
  wire data_clk;

  always @(posedge clk) begin
    if (reset)
      data_enable <= 1'b1;
    else
      data_enable <= llr_beat_valid | output_valid | spare_valid;
  end

  cse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // llr_ready meets only the last select before output_data. A taken beat is
  // also copied into spare_data when it goes straight to the output, because
  // spare_data is read only while spare_valid is high.
  wire [127:0] output_fill;

  assign output_fill = spare_valid ? spare_data : (take ? llr_beat_data : output_data);

  always @(posedge data_clk) begin
    if (reset) begin
      output_data <= 128'd0;
      spare_data  <= 128'd0;
    end else begin
      if (!output_valid || llr_ready)
        output_data <= output_fill;
      if (take)
        spare_data <= llr_beat_data;
    end
  end

  assign llr_valid = output_valid;
  assign llr_data  = output_data;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge clk) begin
    if (!reset && take)
      assert (data_enable);
    if (!reset && transfer && spare_valid)
      assert (data_enable);
  end

endmodule
