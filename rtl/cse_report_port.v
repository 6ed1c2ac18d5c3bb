// ============================================================================
// cse_report_port.v : report output buffer and pins
// ============================================================================
module cse_report_port (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        quarter_phase,
  input  wire        engine_ready,
  input  wire        report_request,
  input  wire [63:0] report_word,
  output reg         report_taken,
  output reg  [63:0] report_data,
  output reg         report_valid,
  input  wire        report_ready
);

  // ==========================================================================
  // Take from the scheduler
  // ==========================================================================
  reg         spare_valid;
  reg  [63:0] spare_data;
  wire        take;
  wire        move;

  assign take = quarter_phase & report_request & ~report_taken & ~spare_valid & engine_ready;

  always @(posedge clk) begin
    if (reset)
      report_taken <= 1'b0;
    else if (quarter_phase)
      report_taken <= take;
  end

  // ==========================================================================
  // Buffer control
  // ==========================================================================
  // The output register is loaded only while it is empty, so report_ready
  // goes into report_valid alone. A word then waits one cycle in the spare
  // register, far less than the four core cycles between takes.
  assign move = ~report_valid & spare_valid;

  always @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else begin
      if (move)
        report_valid <= 1'b1;
      else if (report_ready)
        report_valid <= 1'b0;
      if (take)
        spare_valid <= 1'b1;
      else if (move)
        spare_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Data registers on a gated clock
  // ==========================================================================
  // The enable register sees the request one cycle before the take and the
  // full spare one cycle before the move. It is high in reset so that the
  // data registers see the reset.
  reg  data_enable;
  wire data_clk;

  always @(posedge clk) begin
    if (reset)
      data_enable <= 1'b1;
    else
      data_enable <= report_request | spare_valid;
  end

  cse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (reset) begin
      report_data <= 64'd0;
      spare_data  <= 64'd0;
    end else begin
      if (move)
        report_data <= spare_data;
      if (take)
        spare_data <= report_word;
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
