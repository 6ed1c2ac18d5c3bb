// ============================================================================
// chain_tb.sv : unit testbench of the estimator, transform and detector
// ============================================================================
`timescale 1ns/1ps

module chain_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  reg clk_core   = 1'b0;
  reg rst_core_n = 1'b0;

  always #0.44445 clk_core = ~clk_core;

  wire clk_core_root;
  wire clk_half_root;
  wire clk_quarter_root;
  wire clk_ring_root;
  wire half_phase;
  wire quarter_phase;
  wire core_reset;
  wire half_reset;
  wire quarter_reset;
  wire ring_reset;

  cse_clkgen u_clkgen (
    .clk_core         (clk_core),
    .clk_ring         (1'b0),
    .clk_scan         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (1'b1),
    .clk_core_root    (clk_core_root),
    .clk_half_root    (clk_half_root),
    .clk_quarter_root (clk_quarter_root),
    .clk_ring_root    (clk_ring_root),
    .half_phase       (half_phase),
    .quarter_phase    (quarter_phase),
    .core_reset       (core_reset),
    .half_reset       (half_reset),
    .quarter_reset    (quarter_reset),
    .ring_reset       (ring_reset)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================
  reg          admit_valid = 1'b0;
  reg  [11:0]  admit_end_index = 12'd0;
  reg  [3:0]   admit_hypothesis = 4'd0;
  reg          partial_valid = 1'b0;
  reg  [191:0] partial_data = 192'd0;
  wire         load_request;
  wire [11:0]  load_first_index;
  reg          load_valid = 1'b0;
  reg  [63:0]  load_data = 64'd0;
  reg          load_overwritten = 1'b0;
  wire         derotated_valid;
  wire         derotated_first;
  wire [63:0]  derotated_data;
  wire         transform_done;
  wire         symbol_ready;
  wire [1:0]   symbol_number;
  wire         sss_start;
  wire         sss_symbol_done;
  wire         sss_done;
  reg          pbch_symbol_done = 1'b0;
  reg          pbch_done = 1'b0;
  wire [11:0]  cell_offset;
  wire         chain_busy;
  wire         chain_done;
  wire         chain_dropped;
  wire         sss_bin_read;
  wire [7:0]   sss_bin_index;
  reg          pbch_bin_read = 1'b0;
  reg  [7:0]   pbch_bin_index = 8'd0;
  wire [63:0]  bin_data;
  wire         store_read;
  wire         store_write;
  wire [5:0]   store_address;
  wire [63:0]  store_write_data;
  reg  [63:0]  store_read_data = 64'd0;
  wire         cell_valid;
  wire [9:0]   cell_id;
  wire [15:0]  cell_metric;

  cse_estimator u_estimator (
    .clk              (clk_half_root),
    .reset            (half_reset),
    .scan_en          (1'b0),
    .quarter_phase    (quarter_phase),
    .admit_valid      (admit_valid),
    .admit_end_index  (admit_end_index),
    .admit_hypothesis (admit_hypothesis),
    .partial_valid    (partial_valid),
    .partial_data     (partial_data),
    .load_request     (load_request),
    .load_first_index (load_first_index),
    .load_valid       (load_valid),
    .load_data        (load_data),
    .load_overwritten (load_overwritten),
    .derotated_valid  (derotated_valid),
    .derotated_first  (derotated_first),
    .derotated_data   (derotated_data),
    .transform_done   (transform_done),
    .symbol_ready     (symbol_ready),
    .symbol_number    (symbol_number),
    .sss_start        (sss_start),
    .sss_symbol_done  (sss_symbol_done),
    .sss_done         (sss_done),
    .pbch_symbol_done (pbch_symbol_done),
    .pbch_done        (pbch_done),
    .cell_offset      (cell_offset),
    .chain_busy       (chain_busy),
    .chain_done       (chain_done),
    .chain_dropped    (chain_dropped)
  );

  cse_transform u_transform (
    .clk             (clk_half_root),
    .reset           (half_reset),
    .scan_en         (1'b0),
    .derotated_valid (derotated_valid),
    .derotated_first (derotated_first),
    .derotated_data  (derotated_data),
    .transform_done  (transform_done),
    .sss_bin_read    (sss_bin_read),
    .sss_bin_index   (sss_bin_index),
    .pbch_bin_read   (pbch_bin_read),
    .pbch_bin_index  (pbch_bin_index),
    .bin_data        (bin_data)
  );

  cse_sss u_sss (
    .clk              (clk_half_root),
    .reset            (half_reset),
    .scan_en          (1'b0),
    .quarter_phase    (quarter_phase),
    .admit_valid      (admit_valid),
    .admit_hypothesis (admit_hypothesis),
    .sss_start        (sss_start),
    .symbol_number    (symbol_number),
    .sss_bin_read     (sss_bin_read),
    .sss_bin_index    (sss_bin_index),
    .bin_data         (bin_data),
    .store_read       (store_read),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .sss_symbol_done  (sss_symbol_done),
    .sss_done         (sss_done),
    .cell_valid       (cell_valid),
    .cell_id          (cell_id),
    .cell_metric      (cell_metric)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================
  reg  [63:0] sample_memory [0:4095];
  reg  [11:0] case_end;
  integer     case_drop;
  integer     case_number;
  integer     out;
  integer     half_cycle = 0;

  always @(posedge clk_half_root)
    half_cycle <= half_cycle + 1;

  function integer symbol_of;
    input [11:0] first;
    reg   [11:0] distance;
    begin
      distance  = first - (case_end - 12'd255);
      symbol_of = distance / 274;
    end
  endfunction

  // ==========================================================================
  // Load engine
  // ==========================================================================
  integer     load_state = 0;
  integer     load_wait = 0;
  integer     load_sent = 0;
  integer     load_symbol = 0;
  reg  [11:0] load_index = 12'd0;

  always @(posedge clk_half_root) begin
    load_valid <= 1'b0;
    case (load_state)
      0: begin
        if (load_request) begin
          load_wait   <= 5 + ($urandom % 40);
          load_index  <= load_first_index;
          load_sent   <= 0;
          load_symbol <= symbol_of(load_first_index);
          load_state  <= 1;
          $fdisplay(out, "T load%0d %0d", symbol_of(load_first_index), half_cycle);
        end
      end
      1: begin
        if (load_wait == 0)
          load_state <= 2;
        else
          load_wait <= load_wait - 1;
      end
      2: begin
        if (load_symbol == case_drop && load_sent == 100) begin
          load_overwritten <= 1'b1;
          load_state       <= 3;
        end else if (($urandom % 8) != 0) begin
          load_valid <= 1'b1;
          load_data  <= sample_memory[load_index];
          load_index <= load_index + 12'd1;
          load_sent  <= load_sent + 1;
          if (load_sent == 255)
            load_state <= 4;
        end
      end
      3: begin
        if (!load_request) begin
          load_overwritten <= 1'b0;
          load_state       <= 0;
        end
      end
      default: begin
        if (!load_request)
          load_state <= 0;
      end
    endcase
  end

  // ==========================================================================
  // Broadcast-channel unit: reads every bin of symbols 2, 1 and 3
  // ==========================================================================
  integer     pbch_state = 0;
  integer     pbch_wait = 0;
  integer     pbch_symbol = 0;
  integer     pbch_request = 0;
  reg  [1:0]  pbch_pipe_valid = 2'd0;
  reg  [7:0]  pbch_pipe_index [0:1];

  always @(posedge clk_half_root) begin
    pbch_symbol_done <= 1'b0;
    pbch_done        <= 1'b0;
    pbch_bin_read    <= 1'b0;
    case (pbch_state)
      0: begin
        if (symbol_ready) begin
          pbch_symbol <= symbol_number;
          pbch_wait   <= 3 + ($urandom % 20);
          pbch_state  <= 1;
        end
      end
      1: begin
        if (pbch_wait == 0) begin
          pbch_request <= 0;
          pbch_state   <= 2;
        end else begin
          pbch_wait <= pbch_wait - 1;
        end
      end
      2: begin
        pbch_bin_read  <= 1'b1;
        pbch_bin_index <= pbch_request[7:0];
        pbch_request   <= pbch_request + 1;
        if (pbch_request == 255) begin
          pbch_wait  <= 6;
          pbch_state <= 3;
        end
      end
      3: begin
        if (pbch_wait == 0) begin
          pbch_symbol_done <= 1'b1;
          if (pbch_symbol == 3) begin
            // pbch_done with the symbol's own pulse in odd cases, later in even
            if (case_number % 2 == 1) begin
              pbch_done  <= 1'b1;
              pbch_state <= 0;
            end else begin
              pbch_wait  <= 40;
              pbch_state <= 4;
            end
          end else begin
            pbch_state <= 0;
          end
        end else begin
          pbch_wait <= pbch_wait - 1;
        end
      end
      default: begin
        if (pbch_wait == 0) begin
          pbch_done  <= 1'b1;
          pbch_state <= 0;
        end else begin
          pbch_wait <= pbch_wait - 1;
        end
      end
    endcase

    // A bin is taken at the third half edge after its request register rises
    pbch_pipe_valid    <= {pbch_pipe_valid[0], pbch_bin_read};
    pbch_pipe_index[0] <= pbch_bin_index;
    pbch_pipe_index[1] <= pbch_pipe_index[0];
    if (pbch_pipe_valid[1])
      $fdisplay(out, "B %0d %0d %016x", pbch_symbol, pbch_pipe_index[1], bin_data);
  end

  // ==========================================================================
  // Channel store
  // ==========================================================================
  reg [63:0] store_memory [0:63];

  always @(posedge clk_half_root) begin
    if (store_write) begin
      store_memory[store_address] <= store_write_data;
      $fdisplay(out, "W %0d %016x", store_address, store_write_data);
    end
    if (store_read)
      store_read_data <= store_memory[store_address];
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================
  integer derotated_symbol = 0;
  integer derotated_count = 0;
  reg     load_request_previous = 1'b0;
  reg     cell_valid_previous = 1'b0;
  integer chain_done_length = 0;

  always @(posedge clk_half_root) begin
    load_request_previous <= load_request;
    cell_valid_previous   <= cell_valid;
    if (load_request && !load_request_previous)
      derotated_symbol <= symbol_of(load_first_index);
    if (derotated_valid) begin
      $fdisplay(out, "D %0d %0d %016x", derotated_symbol, derotated_first ? 0 : derotated_count,
                derotated_data);
      derotated_count <= derotated_first ? 1 : derotated_count + 1;
    end
    if (transform_done)
      $fdisplay(out, "T transform %0d", half_cycle);
    if (sss_start)
      $fdisplay(out, "T sss_start %0d", half_cycle);
    if (sss_symbol_done)
      $fdisplay(out, "T sss_symbol_done %0d", half_cycle);
    if (sss_done)
      $fdisplay(out, "T sss_done %0d", half_cycle);
    if (cell_valid && !cell_valid_previous)
      $fdisplay(out, "C %0d %0d", cell_id, cell_metric);
    if (chain_done || chain_dropped)
      chain_done_length <= chain_done_length + 1;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  integer        list;
  integer        cfg;
  integer        count;
  integer        status;
  integer        case_hypothesis;
  integer        case_end_value;
  reg  [191:0]   case_partial;
  reg  [8*256-1:0] stem;
  string         stem_text;
  string         out_name;
  integer        started;

  initial begin
    if (!$value$plusargs("out=%s", out_name))
      out_name = "chain_tb.out";
    out = $fopen(out_name, "w");
    list = $fopen("cases.txt", "r");
    if (list == 0) begin
      $display("FAIL cases.txt not found");
      $finish;
    end
    status = $fscanf(list, "%d\n", count);

    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    @(negedge half_reset);
    repeat (4) @(posedge clk_half_root);

    // A stale partial_valid from an earlier candidate
    partial_valid = 1'b1;
    partial_data  = {8{24'h5A5A5A}};

    for (case_number = 0; case_number < count; case_number = case_number + 1) begin
      status    = $fscanf(list, "%s\n", stem_text);
      cfg       = $fopen({stem_text, ".cfg"}, "r");
      status    = $fscanf(cfg, "%d %d %d %h\n", case_end_value, case_hypothesis, case_drop, case_partial);
      $fclose(cfg);
      $readmemh({stem_text, ".mem"}, sample_memory);
      case_end = case_end_value[11:0];
      $fdisplay(out, "K %0d", case_number);

      // Admission, one quarter period
      @(posedge clk_quarter_root);
      admit_valid      <= 1'b1;
      admit_end_index  <= case_end;
      admit_hypothesis <= case_hypothesis[3:0];
      $fdisplay(out, "T admit %0d", half_cycle);
      @(posedge clk_quarter_root);
      admit_valid <= 1'b0;

      // A second admission while the chain is busy, for the assertion's own test
      if ($test$plusargs("bad_admission")) begin
        repeat (20) @(posedge clk_quarter_root);
        admit_valid <= 1'b1;
        @(posedge clk_quarter_root);
        admit_valid <= 1'b0;
      end

      // Partial correlations some windows later
      repeat (3) @(posedge clk_half_root);
      partial_valid <= 1'b0;
      repeat (300) @(posedge clk_half_root);
      partial_valid <= 1'b1;
      partial_data  <= case_partial;
      $fdisplay(out, "T partial %0d", half_cycle);

      // End of the chain
      chain_done_length = 0;
      started = half_cycle;
      while (!(chain_done || chain_dropped) && half_cycle - started < 400000)
        @(posedge clk_half_root);
      if (chain_done)
        $fdisplay(out, "E done %0d", half_cycle);
      else if (chain_dropped)
        $fdisplay(out, "E dropped %0d", half_cycle);
      else
        $fdisplay(out, "E timeout %0d", half_cycle);
      $fdisplay(out, "O %0d", $signed(cell_offset));
      while (chain_done || chain_dropped)
        @(posedge clk_half_root);
      $fdisplay(out, "P %0d %0d", chain_done_length, chain_busy);
      repeat (10) @(posedge clk_half_root);
    end

    $fclose(out);
    $finish;
  end

endmodule
