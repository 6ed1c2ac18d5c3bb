// ============================================================================
// scan_check.sv : shift simulation through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_check;

  localparam int  CHAINS         = 16;
  localparam real SCAN_PERIOD    = 10.0;

  // Bits judged at each chain's output, and the shifts given to a chain
  // whose length the trace could not find
  localparam int  WINDOW         = 256;
  localparam int  UNKNOWN_SHIFTS = 4096;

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
  // Chain table from the trace
  // ==========================================================================
  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];
  bit chain_known    [CHAINS];

  task automatic read_chains(output bit ok);
    string path;
    string line;
    int    handle;
    int    chain;
    int    length;
    int    inverted;
    int    rows;
    ok = 1'b0;
    rows = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan check cannot run: no +chains=FILE given");
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan check cannot run: chain table %s cannot be read", path);
      return;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d length %d inverted %d", chain, length, inverted) == 3) begin
        chain_length[chain]   = length;
        chain_inverted[chain] = inverted[0];
        chain_known[chain]    = 1'b1;
      end else if ($sscanf(line, "chain %d broken", chain) == 1) begin
        chain_known[chain] = 1'b0;
      end else begin
        $display("scan check cannot run: chain table line not understood: %s", line);
        $fclose(handle);
        return;
      end
      rows = rows + 1;
    end
    $fclose(handle);
    if (rows != CHAINS) begin
      $display("scan check cannot run: chain table has %0d rows, where %0d are due", rows, CHAINS);
      return;
    end
    ok = 1'b1;
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // A different pseudo-random sequence for each chain
  bit [31:0] pattern_state [CHAINS];

  function automatic bit next_bit(input int chain);
    bit [31:0] state;
    state = pattern_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    pattern_state[chain] = state;
    return state[7];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  logic seen    [CHAINS][$];
  bit   applied [CHAINS][$];
  int   miss_count;
  int   shifts;

  initial begin
    bit ok;
    miss_count = 0;

    clk_core      = 1'b0;
    clk_ring      = 1'b0;
    clk_scan      = 1'b0;
    rst_core_n    = 1'b1;
    rst_ring_n    = 1'b1;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = 16'd0;
    sample_data   = 64'd0;
    sample_valid  = 1'b0;
    report_ready  = 1'b0;
    llr_ready     = 1'b0;
    ring_in_data  = 8'd0;
    ring_in_frame = 1'b0;

    read_chains(ok);
    if (!ok) begin
      $error("scan check cannot run");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      pattern_state[chain] = 32'h9E3779B9 ^ (chain * 32'h01000193);

    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_known[chain])
        shifts = (UNKNOWN_SHIFTS > shifts) ? UNKNOWN_SHIFTS : shifts;
      else if (chain_length[chain] > shifts)
        shifts = chain_length[chain];
    end
    shifts = shifts + WINDOW;
    $display("shifting %0d cycles of clk_scan with test_mode and scan_en high", shifts);

    // Output k is taken after k rising edges, before the bit of edge k + 1
    // is applied.
    #(SCAN_PERIOD / 2.0);
    for (int k = 0; k < shifts; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        applied[chain].push_back(next_bit(chain));
        scan_in[chain] = applied[chain][k];
      end
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   zeros;
      int   ones;
      int   unknowns;
      int   wrong;
      int   first_wrong;
      logic due;
      zeros = 0;
      ones = 0;
      unknowns = 0;
      for (int k = 0; k < seen[chain].size(); k++) begin
        if (seen[chain][k] === 1'b0)
          zeros = zeros + 1;
        else if (seen[chain][k] === 1'b1)
          ones = ones + 1;
        else
          unknowns = unknowns + 1;
      end
      if (!chain_known[chain]) begin
        miss_count = miss_count + 1;
        $display("MISS  chain %0d: not traced; over %0d shifts scan_out[%0d] gave %0d zeros, %0d ones, %0d unknowns",
                 chain, shifts, chain, zeros, ones, unknowns);
        continue;
      end
      wrong = 0;
      first_wrong = -1;
      for (int k = chain_length[chain]; k < chain_length[chain] + WINDOW; k++) begin
        due = applied[chain][k - chain_length[chain]] ^ chain_inverted[chain];
        if (seen[chain][k] !== due) begin
          wrong = wrong + 1;
          if (first_wrong < 0)
            first_wrong = k;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d bits out after %0d shifts%s, as shifted in", chain, WINDOW,
                 chain_length[chain], chain_inverted[chain] ? ", inverted" : "");
      end else begin
        miss_count = miss_count + 1;
        $display("MISS  chain %0d: %0d of %0d bits wrong after %0d shifts%s, the first at shift %0d (%b, %b due); scan_out gave %0d zeros, %0d ones, %0d unknowns",
                 chain, wrong, WINDOW, chain_length[chain], chain_inverted[chain] ? ", inverted" : "",
                 first_wrong, seen[chain][first_wrong],
                 applied[chain][first_wrong - chain_length[chain]] ^ chain_inverted[chain],
                 zeros, ones, unknowns);
      end
    end

    if (miss_count == 0) begin
      $display("PASS scan: %0d chains shift their pattern through", CHAINS);
    end else begin
      $display("FAIL scan: %0d of %0d chains miss", miss_count, CHAINS);
      $error("scan check failed");
    end
    $finish;
  end

endmodule
