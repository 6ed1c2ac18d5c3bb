// ============================================================================
// reset_check.sv : four-state reset check of the control outputs
// ============================================================================
`timescale 1ns/1ps

module reset_check;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam real CORE_PERIOD = 0.8889;
  localparam real RING_PERIOD = 10.0;

  // Both resets are held long enough for several ring cycles, and the
  // control outputs are judged by value until the memory clear has certainly
  // ended (about 1,100 core cycles), and for unknowns after that.
  localparam int SETTLE_CYCLES = 8;
  localparam int RESET_CYCLES  = 200;
  localparam int REACT_CYCLES  = 32;
  localparam int VALUE_CYCLES  = 1000;
  localparam int KNOWN_CYCLES  = 3000;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic         clk_core;
  logic         clk_ring;
  logic         clk_scan;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic [63:0]  sample_data;
  logic         sample_valid;
  wire  [63:0]  report_data;
  wire          report_valid;
  logic         report_ready;
  wire  [127:0] llr_data;
  wire          llr_valid;
  logic         llr_ready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;

  cse dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .report_data    (report_data),
    .report_valid   (report_valid),
    .report_ready   (report_ready),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Control outputs and their reset values
  // ==========================================================================
  // The block has no ready output: report_ready and llr_ready are inputs.
  int    miss_count;
  int    core_cycle;
  bit    judge_values;
  bit    judge_known;

  task automatic miss(input string message);
    miss_count = miss_count + 1;
    if (miss_count <= 20)
      $display("MISS  %0t ps, core cycle %0d: %s", $time, core_cycle, message);
  endtask

  task automatic judge(input string name, input logic value, input logic reset_value);
    if ($isunknown(value))
      miss($sformatf("%s is %b", name, value));
    else if (judge_values && value !== reset_value)
      miss($sformatf("%s is %b, where its reset value %b is due", name, value, reset_value));
  endtask

  // Outputs on clk_core are sampled at its falling edge, those on clk_ring
  // at its own.
  always @(negedge clk_core) begin
    if (judge_known) begin
      judge("report_valid", report_valid, 1'b0);
      judge("llr_valid", llr_valid, 1'b0);
    end
  end

  always @(negedge clk_ring) begin
    if (judge_known)
      judge("ring_out_frame", ring_out_frame, 1'b0);
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    miss_count   = 0;
    core_cycle   = 0;
    judge_values = 1'b0;
    judge_known  = 1'b0;

    // Functional mode, idle inputs, state unknown
    clk_scan      = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 16'd0;
    sample_data   = 64'd0;
    sample_valid  = 1'b0;
    report_ready  = 1'b1;
    llr_ready     = 1'b1;
    ring_in_data  = 8'd0;
    ring_in_frame = 1'b0;
    rst_core_n    = 1'b1;
    rst_ring_n    = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    // Both resets
    #(CORE_PERIOD / 4.0);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (REACT_CYCLES) @(posedge clk_core);
    @(posedge clk_ring);
    $display("resets applied, judging the outputs from %0t ps", $time);
    judge_values = 1'b1;
    judge_known  = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);

    // Release
    #(CORE_PERIOD / 4.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("resets released at %0t ps", $time);
    repeat (VALUE_CYCLES) @(posedge clk_core);
    judge_values = 1'b0;
    $display("values judged until %0t ps, unknowns from here on", $time);
    repeat (KNOWN_CYCLES - VALUE_CYCLES) @(posedge clk_core);

    // Data outputs are not judged, only counted
    $display("unknown bits at the end: report_data %0d, llr_data %0d, ring_out_data %0d",
             $countbits(report_data, 1'bx, 1'bz), $countbits(llr_data, 1'bx, 1'bz),
             $countbits(ring_out_data, 1'bx, 1'bz));
    if (miss_count == 0) begin
      $display("PASS reset: report_valid, llr_valid and ring_out_frame known and at their reset values");
    end else begin
      $display("FAIL reset: %0d misses", miss_count);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
