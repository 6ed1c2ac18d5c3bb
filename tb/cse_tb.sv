// ============================================================================
// cse_tb.sv : self-checking top-level testbench of cse
// ============================================================================
module cse_tb;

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
  // Run selection and verdict
  // ==========================================================================
  string  test_name;
  string  case_name;
  int     seed;
  int     error_count;
  string  first_error;
  real    watchdog_us;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      error_count = error_count + 1;
      if (error_count == 1)
        first_error = message;
      if (error_count <= 25)
        $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish(0);
  endtask

  // Fatal check
  task automatic abort_run(input string message);
    check(1'b0, message);
    finish_run();
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_ring runs at 10 ns, or at ring_fast_ns while a run loads settings.
  // The run in test mode stops clk_core and clk_ring and toggles clk_scan.
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_FAST_NS   = 2.5;
  localparam real SCAN_PERIOD_NS = 10.0;

  real    core_period_ns;
  real    core_high_ns;
  real    core_low_ns;
  real    ring_half_ns;
  bit     core_clock_on;
  bit     ring_clock_on;
  bit     scan_clock_on;
  bit     ring_on_scan;
  longint core_cycle;
  longint ring_cycle;
  wire    ring_host_clock;

  assign ring_host_clock = ring_on_scan ? clk_scan : clk_ring;

  initial begin
    clk_core       = 1'b0;
    clk_ring       = 1'b0;
    clk_scan       = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 16'd0;
    core_cycle     = 0;
    ring_cycle     = 0;
    core_clock_on  = 1'b1;
    ring_clock_on  = 1'b1;
    scan_clock_on  = 1'b0;
    ring_on_scan   = 1'b0;
    ring_half_ns   = RING_PERIOD_NS / 2.0;
    core_period_ns = 0.8889;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8889;
    // Phases on the 1 ps grid
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns  = $floor(core_period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
  end

  always begin
    #(core_low_ns);
    if (!core_clock_on)
      wait (core_clock_on);
    clk_core = 1'b1;
    #(core_high_ns);
    clk_core = 1'b0;
  end

  // clk_ring starts 2.3 ns late so that its edges never meet clk_core's.
  initial begin
    #2.3;
    forever begin
      if (!ring_clock_on)
        wait (ring_clock_on);
      clk_ring = 1'b1;
      #(ring_half_ns);
      clk_ring = 1'b0;
      #(ring_half_ns);
    end
  end

  initial begin
    #3.1;
    forever begin
      if (!scan_clock_on)
        wait (scan_clock_on);
      clk_scan = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      clk_scan = 1'b0;
      #(SCAN_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_host_clock)
    ring_cycle <= ring_cycle + 1;

  task automatic ring_speed(input bit fast);
    ring_half_ns = (fast ? RING_FAST_NS : RING_PERIOD_NS) / 2.0;
  endtask

  // ==========================================================================
  // Bench parts
  // ==========================================================================
  `include "cse_tb_ports.svh"
  `include "cse_tb_ring.svh"
  `include "cse_tb_case.svh"
  `include "cse_tb_runs.svh"
  `include "cse_tb_rules.svh"

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    watchdog_us = 4000.0;
    #1;
    while ($realtime < watchdog_us * 1000.0)
      #1000;
    abort_run($sformatf("watchdog: run %s still going after %0.0f us of simulated time", test_name, watchdog_us));
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  // Each run is a process of its own, which keeps the simulator's code for
  // one process small. It starts on an event after every variable has its
  // time-zero value, so a random start in gate simulation cannot start it.
  event run_go;
  bit   run_ended;

  `define CSE_RUN(NAME, TASK) \
    initial begin \
      @(run_go); \
      if (test_name == NAME) begin \
        TASK(); \
        run_ended = 1'b1; \
      end \
    end

  `CSE_RUN("workload",     run_workload)
  `CSE_RUN("reset",        run_reset)
  `CSE_RUN("redirect",     run_redirect)
  `CSE_RUN("admission",    run_admission)
  `CSE_RUN("combine",      run_combine)
  `CSE_RUN("scheduling",   run_scheduling)
  `CSE_RUN("admission_order", run_admission_order)
  `CSE_RUN("ring_access",  run_ring_access)
  `CSE_RUN("fairness",     run_fairness)
  `CSE_RUN("ring_forward", run_ring_forward)
  `CSE_RUN("test_mode",    run_test_mode)

  initial begin
    run_ended   = 1'b0;
    error_count = 0;
    first_error = "";
    test_name   = "workload";
    case_name   = "";
    seed        = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("cse_tb: run %s, case %s, seed %0d, clk_core period %0.4f ns", test_name, case_name, seed, core_period_ns);
    if (!(test_name inside {"workload", "reset", "redirect", "admission", "combine", "fairness", "ring_forward",
                            "test_mode", "scheduling", "admission_order", "ring_access"}))
      abort_run($sformatf("unknown run %s", test_name));

    #0.1;
    -> run_go;
    wait (run_ended);
    finish_run();
  end

endmodule
