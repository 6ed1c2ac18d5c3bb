// ============================================================================
// tb_pbch.sv : broadcast-channel unit and LLR port testbench
// ============================================================================
`timescale 1ns/1ps

module tb_pbch;

  // ==========================================================================
  // Clocks: core period 2, half 4, quarter 8, all rising together
  // ==========================================================================
  reg clk_core    = 1'b0;
  reg clk_half    = 1'b0;
  reg clk_quarter = 1'b0;
  integer core_edges = 0;

  initial begin
    forever begin
      #1;
      clk_core    = 1'b1;
      clk_half    = (core_edges % 2 == 0);
      clk_quarter = (core_edges % 4 < 2);
      core_edges  = core_edges + 1;
      #1;
      clk_core    = 1'b0;
    end
  end

  // Phase registers of the core domain: high in the cycle that ends on a
  // divided edge.
  reg half_phase    = 1'b0;
  reg quarter_phase = 1'b0;

  always @(posedge clk_core) begin
    half_phase    <= (core_edges % 2 == 0);
    quarter_phase <= (core_edges % 4 == 0);
  end

  reg reset = 1'b1;

  // ==========================================================================
  // Device
  // ==========================================================================
  reg          symbol_ready = 1'b0;
  reg  [1:0]   symbol_number = 2'd0;
  reg          cell_valid = 1'b0;
  reg  [9:0]   cell_id = 10'd0;
  wire         pbch_bin_read;
  wire [7:0]   pbch_bin_index;
  reg  [63:0]  bin_data = 64'd0;
  wire         pbch_symbol_done;
  wire         pbch_done;
  reg          store_read = 1'b0;
  reg          store_write = 1'b0;
  reg  [5:0]   store_address = 6'd0;
  reg  [63:0]  store_write_data = 64'd0;
  wire [63:0]  store_read_data;
  wire         block_valid;
  wire [2:0]   block_index;
  wire [23:0]  block_power;
  wire [23:0]  block_quality;
  reg          combine_valid = 1'b0;
  reg  [1:0]   combine_slot = 2'd0;
  reg          combine_first = 1'b0;
  reg          combine_correct = 1'b0;
  reg          combine_known = 1'b0;
  reg  [9:0]   combine_reference_frame = 10'd0;
  reg  [9:0]   combine_frame = 10'd0;
  reg          send_valid = 1'b0;
  reg  [1:0]   send_slot = 2'd0;
  wire         send_done;
  wire         llr_clear_done;
  wire         llr_beat_valid;
  wire [127:0] llr_beat_data;
  wire         llr_beat_taken;
  wire [127:0] llr_data;
  wire         llr_valid;
  reg          llr_ready = 1'b0;
  reg          engine_ready = 1'b0;

  cse_pbch u_pbch (
    .clk                     (clk_half),
    .reset                   (reset),
    .scan_en                 (1'b0),
    .quarter_phase           (quarter_phase),
    .symbol_ready            (symbol_ready),
    .symbol_number           (symbol_number),
    .cell_valid              (cell_valid),
    .cell_id                 (cell_id),
    .pbch_bin_read           (pbch_bin_read),
    .pbch_bin_index          (pbch_bin_index),
    .bin_data                (bin_data),
    .pbch_symbol_done        (pbch_symbol_done),
    .pbch_done               (pbch_done),
    .store_read              (store_read),
    .store_write             (store_write),
    .store_address           (store_address),
    .store_write_data        (store_write_data),
    .store_read_data         (store_read_data),
    .block_valid             (block_valid),
    .block_index             (block_index),
    .block_power             (block_power),
    .block_quality           (block_quality),
    .combine_valid           (combine_valid),
    .combine_slot            (combine_slot),
    .combine_first           (combine_first),
    .combine_correct         (combine_correct),
    .combine_known           (combine_known),
    .combine_reference_frame (combine_reference_frame),
    .combine_frame           (combine_frame),
    .send_valid              (send_valid),
    .send_slot               (send_slot),
    .send_done               (send_done),
    .llr_clear_done          (llr_clear_done),
    .llr_beat_valid          (llr_beat_valid),
    .llr_beat_data           (llr_beat_data),
    .llr_beat_taken          (llr_beat_taken)
  );

  cse_llr_port u_llr_port (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (1'b0),
    .half_phase     (half_phase),
    .engine_ready   (engine_ready),
    .llr_beat_valid (llr_beat_valid),
    .llr_beat_data  (llr_beat_data),
    .llr_beat_taken (llr_beat_taken),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready)
  );

  // ==========================================================================
  // Transform model: index registered, bank read, data registered
  // ==========================================================================
  reg [63:0] bin_table [0:65535];
  reg [63:0] transform [0:255];
  reg [7:0]  read_index = 8'd0;
  reg        read_pending = 1'b0;

  always @(posedge clk_half) begin
    read_pending <= pbch_bin_read;
    read_index   <= pbch_bin_index;
    if (read_pending)
      bin_data <= transform[read_index];
  end

  // ==========================================================================
  // Quarter domain stimulus and monitors
  // ==========================================================================
  always @(posedge clk_quarter) begin
    engine_ready <= llr_clear_done;
  end

  // Random ready at the pins
  integer seed = 7;

  always @(posedge clk_core) begin
    llr_ready <= ($random(seed) & 3) != 0;
  end

  integer out_file;
  integer beat_count = 0;

  always @(posedge clk_core) begin
    if (!reset && llr_valid && llr_ready) begin
      $fwrite(out_file, "BEAT %032x\n", llr_data);
      beat_count = beat_count + 1;
    end
    if (!reset && !engine_ready && llr_valid)
      $fwrite(out_file, "ERROR llr_valid while not ready\n");
  end

  // The phase registers must mark every divided edge.
  always @(posedge clk_half) begin
    if (!reset && !half_phase)
      $fwrite(out_file, "ERROR half_phase low at a half edge\n");
  end

  always @(posedge clk_quarter) begin
    if (!reset && !quarter_phase)
      $fwrite(out_file, "ERROR quarter_phase low at a quarter edge\n");
  end

  // Pulses of the divided domains are checked for their length.
  integer block_valid_edges = 0;

  always @(posedge clk_quarter) begin
    if (block_valid)
      block_valid_edges = block_valid_edges + 1;
  end

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  reg [31:0] operations [0:63];
  reg [63:0] block_words [0:15];

  task automatic load_symbol(input integer block, input integer number);
    integer b;
    begin
      for (b = 0; b < 256; b = b + 1)
        transform[b] = bin_table[(block * 3 + number - 1) * 256 + b];
    end
  endtask

  task automatic hand_over(input integer number);
    begin
      @(posedge clk_half);
      $fwrite(out_file, "TIME symbol_ready %0d %0d\n", number, core_edges / 2);
      symbol_ready  <= 1'b1;
      symbol_number <= number[1:0];
      @(posedge clk_half);
      symbol_ready  <= 1'b0;
    end
  endtask

  task automatic wait_symbol_done;
    begin
      while (!pbch_symbol_done)
        @(posedge clk_half);
      $fwrite(out_file, "TIME pbch_symbol_done %0d\n", core_edges / 2);
      @(posedge clk_half);
    end
  endtask

  task automatic quarter_pulse_cell(input [9:0] identity);
    begin
      @(posedge clk_quarter);
      cell_valid <= 1'b1;
      cell_id    <= identity;
      @(posedge clk_quarter);
      cell_valid <= 1'b0;
    end
  endtask

  task automatic run_block(input integer block, input integer complete);
    reg [63:0] word;
    integer waited;
    begin
      word = block_words[block];
      load_symbol(block, 2);
      hand_over(2);
      wait_symbol_done();
      quarter_pulse_cell(word[9:0]);
      load_symbol(block, 1);
      hand_over(1);
      wait_symbol_done();
      if (complete != 0) begin
        load_symbol(block, 3);
        hand_over(3);
        waited = 0;
        while (!block_valid) begin
          @(posedge clk_quarter);
          waited = waited + 1;
        end
        $fwrite(out_file, "BLOCK %0d %0d %0d %0d\n", block, block_index, block_power, block_quality);
        @(posedge clk_quarter);
        combine_valid           <= 1'b1;
        combine_slot            <= word[31:30];
        combine_first           <= word[32];
        combine_correct         <= word[33];
        combine_known           <= word[34];
        combine_reference_frame <= word[29:20];
        combine_frame           <= word[19:10];
        @(posedge clk_quarter);
        combine_valid <= 1'b0;
        $fwrite(out_file, "TIME combine_valid %0d\n", core_edges / 2);
        while (!pbch_done)
          @(posedge clk_half);
        $fwrite(out_file, "TIME pbch_done %0d\n", core_edges / 2);
      end
    end
  endtask

  task automatic run_send(input integer slot);
    begin
      @(posedge clk_quarter);
      send_valid <= 1'b1;
      send_slot  <= slot[1:0];
      @(posedge clk_quarter);
      send_valid <= 1'b0;
      $fwrite(out_file, "TIME send_valid %0d\n", core_edges / 2);
      while (!send_done)
        @(posedge clk_quarter);
      $fwrite(out_file, "TIME send_done %0d\n", core_edges / 2);
      $fwrite(out_file, "SENT %0d\n", slot);
    end
  endtask

  // Channel store: 64 writes, then 64 reads, each checked in the half cycle
  // after the read
  task automatic run_store;
    integer w;
    integer errors;
    begin
      errors = 0;
      for (w = 0; w < 64; w = w + 1) begin
        @(posedge clk_half);
        store_write      <= 1'b1;
        store_address    <= w[5:0];
        store_write_data <= {w[7:0], 24'hA5A5A5, ~w[7:0], 24'h5A5A5A};
      end
      @(posedge clk_half);
      store_write <= 1'b0;
      for (w = 0; w < 65; w = w + 1) begin
        @(posedge clk_half);
        #0.5;
        if (w > 0 && store_read_data != {w[7:0] - 8'd1, 24'hA5A5A5, ~(w[7:0] - 8'd1), 24'h5A5A5A})
          errors = errors + 1;
        store_read    <= (w < 64);
        store_address <= w[5:0];
      end
      store_read <= 1'b0;
      $fwrite(out_file, "STORE %0d\n", errors);
    end
  endtask

  // Reset in the middle of a block, then the clear is checked again
  task automatic run_reset(input integer block);
    integer word_index;
    integer nonzero;
    begin
      load_symbol(block, 2);
      hand_over(2);
      wait_symbol_done();
      quarter_pulse_cell(block_words[block][9:0]);
      load_symbol(block, 1);
      hand_over(1);
      repeat (3000) @(posedge clk_half);
      @(posedge clk_quarter);
      reset <= 1'b1;
      repeat (8) @(posedge clk_quarter);
      reset <= 1'b0;
      @(posedge clk_quarter);
      while (!llr_clear_done)
        @(posedge clk_quarter);
      nonzero = 0;
      for (word_index = 0; word_index < 432; word_index = word_index + 1) begin
        if (word_index < 256) begin
          if (u_pbch.u_llr_low.u_macro.memory[word_index] != 64'd0)
            nonzero = nonzero + 1;
        end else if (u_pbch.u_llr_high.u_macro.memory[word_index - 256] != 64'd0) begin
          nonzero = nonzero + 1;
        end
      end
      $fwrite(out_file, "CLEAR %0d\n", nonzero);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  integer op;
  integer word_index;
  integer nonzero;
  reg [31:0] operation;
  string case_dir;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = ".";
    $readmemh({case_dir, "/bins.hex"}, bin_table);
    $readmemh({case_dir, "/operations.hex"}, operations);
    $readmemh({case_dir, "/blocks.hex"}, block_words);
    out_file = $fopen({case_dir, "/rtl.txt"}, "w");

    // Memory contents before the clear are arbitrary.
    for (word_index = 0; word_index < 256; word_index = word_index + 1) begin
      u_pbch.u_llr_low.u_macro.memory[word_index]  = {$random(seed), $random(seed)};
      u_pbch.u_llr_high.u_macro.memory[word_index] = {$random(seed), $random(seed)};
    end

    repeat (20) @(posedge clk_core);
    @(posedge clk_quarter);
    reset <= 1'b0;

    while (!llr_clear_done)
      @(posedge clk_quarter);
    nonzero = 0;
    for (word_index = 0; word_index < 432; word_index = word_index + 1) begin
      if (word_index < 256) begin
        if (u_pbch.u_llr_low.u_macro.memory[word_index] != 64'd0)
          nonzero = nonzero + 1;
      end else if (u_pbch.u_llr_high.u_macro.memory[word_index - 256] != 64'd0) begin
        nonzero = nonzero + 1;
      end
    end
    $fwrite(out_file, "CLEAR %0d\n", nonzero);

    for (op = 0; op < 64; op = op + 1) begin
      operation = operations[op];
      if (operation[31:28] == 4'd0)
        op = 64;
      else if (operation[31:28] == 4'd1)
        run_block(operation[27:24], 1);
      else if (operation[31:28] == 4'd2)
        run_block(operation[27:24], 0);
      else if (operation[31:28] == 4'd3)
        run_send(operation[27:24]);
      else if (operation[31:28] == 4'd4)
        run_reset(operation[27:24]);
      else
        run_store;
    end

    repeat (40) @(posedge clk_core);
    $fwrite(out_file, "QUARTER_EDGES_BLOCK_VALID %0d\n", block_valid_edges);
    $fwrite(out_file, "END %0d\n", core_edges);
    $fclose(out_file);
    $finish;
  end

  // Time limit
  initial begin
    #4000000;
    $fwrite(out_file, "ERROR time limit\n");
    $fclose(out_file);
    $finish;
  end

endmodule
