// ============================================================================
// tb_control.sv : control units driven from a command file
// ============================================================================
`timescale 1ps/1ps

module tb_control;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  reg clk_core   = 1'b0;
  reg clk_ring   = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ring_n = 1'b0;

  always #444 clk_core = ~clk_core;
  always #5003 clk_ring = ~clk_ring;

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

  reg          llr_clear_done = 1'b0;
  wire         engine_ready;
  wire         measure_clear_done;

  cse_clkgen u_clkgen (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .clk_scan         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .clk_core_root    (clk_core_root),
    .clk_half_root    (clk_half_root),
    .clk_quarter_root (clk_quarter_root),
    .clk_ring_root    (clk_ring_root),
    .half_phase       (half_phase),
    .quarter_phase    (quarter_phase),
    .core_reset       (core_reset),
    .half_reset       (half_reset),
    .quarter_reset    (quarter_reset),
    .ring_reset       (ring_reset),
    .llr_clear_done   (llr_clear_done),
    .measure_clear_done (measure_clear_done),
    .engine_ready     (engine_ready)
  );

  // ==========================================================================
  // Stimulus registers
  // ==========================================================================
  reg  [23:0]  sample_count = 24'd0;
  reg  [11:0]  newest_index = 12'd0;
  reg          search_running = 1'b0;
  reg          overrun = 1'b0;
  reg  [15:0]  drop_count = 16'h0042;
  reg          peak_valid = 1'b0;
  reg  [33:0]  peak_record = 34'd0;
  reg          chain_busy = 1'b0;
  reg          chain_done = 1'b0;
  reg          chain_dropped = 1'b0;
  reg          cell_valid = 1'b0;
  reg  [9:0]   cell_id = 10'd0;
  reg  [15:0]  cell_metric = 16'd0;
  reg  [11:0]  cell_offset = 12'd0;
  reg          block_valid = 1'b0;
  reg  [2:0]   block_index = 3'd0;
  reg  [23:0]  block_power = 24'd0;
  reg  [23:0]  block_quality = 24'd0;
  reg          send_done = 1'b0;
  reg  [7:0]   ring_in_data = 8'd0;
  reg          ring_in_frame = 1'b0;
  reg          report_ready = 1'b1;
  reg          ready_random = 1'b0;
  reg  [15:0]  ready_lfsr = 16'hACE1;
  reg          send_held = 1'b0;

  // Array stand-in and peak unit
  reg          write_valid = 1'b0;
  reg  [11:0]  array_next_end = 12'd0;
  reg          result_valid = 1'b0;
  reg  [11:0]  result_end_index = 12'd0;
  wire [2:0]   result_select;
  wire [191:0] result_data;
  wire         result_taken;
  wire [11:0]  window_next_end;
  wire         unit_peak_valid;
  wire [33:0]  unit_peak_record;

  // ==========================================================================
  // Units under test
  // ==========================================================================
  wire         search_enable;
  wire         replica_locked;
  wire         overrun_clear;
  wire [47:0]  peak_threshold;
  wire [14:0]  peak_mask;
  wire         admit_valid;
  wire [11:0]  admit_end_index;
  wire [3:0]   admit_hypothesis;
  wire         combine_valid;
  wire [1:0]   combine_slot;
  wire         combine_first;
  wire         combine_correct;
  wire         combine_known;
  wire [9:0]   combine_reference_frame;
  wire [9:0]   combine_frame;
  wire         send_valid;
  wire [1:0]   send_slot;
  wire         replica_request;
  wire         replica_write;
  wire [7:0]   replica_address;
  wire [29:0]  replica_write_data;
  reg          replica_done = 1'b0;
  reg          replica_refused = 1'b0;
  reg  [29:0]  replica_read_data = 30'd0;
  wire         candidate_request;
  wire [8:0]   candidate_address;
  reg          candidate_done = 1'b0;
  reg  [33:0]  candidate_read_data = 34'd0;
  wire         report_request;
  wire [63:0]  report_word;
  wire         report_taken;
  wire [63:0]  report_data;
  wire         report_valid;
  wire         measure_valid;
  wire [7:0]   measure_entry;
  wire [23:0]  measure_power;
  wire [23:0]  measure_quality;
  wire         measure_report_valid;
  wire [63:0]  measure_report_word;
  wire         measure_report_taken;
  wire         cell_list_request;
  wire         cell_list_write;
  wire         cell_list_phase;
  wire [6:0]   cell_list_address;
  wire [63:0]  cell_list_write_data;
  wire         cell_list_done;
  wire [63:0]  cell_list_read_data;
  wire         measure_request;
  wire         measure_write;
  wire [7:0]   measure_address;
  wire [63:0]  measure_write_data;
  wire         measure_done;
  wire [63:0]  measure_read_data;
  wire [15:0]  threshold_setting;
  wire [14:0]  mask_setting;
  wire [23:0]  burst_period;
  wire [23:0]  search_window;
  wire [3:0]   combine_period;
  wire [7:0]   peak_hold;
  wire [15:0]  admit_count;
  wire [15:0]  admit_drop_count;
  wire [15:0]  burst_count;
  wire         access_request;
  wire         access_write;
  wire         access_nop;
  wire [15:0]  access_address;
  wire [63:0]  access_write_data;
  wire         access_acknowledge;
  wire [63:0]  access_read_data;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;

  cse_scheduler u_scheduler (
    .clk                     (clk_quarter_root),
    .reset                   (quarter_reset),
    .scan_en                 (1'b0),
    .sample_count            (sample_count),
    .newest_index            (newest_index),
    .window_next_end         (window_next_end),
    .threshold_setting       (threshold_setting),
    .mask_setting            (mask_setting),
    .burst_period            (burst_period),
    .search_window           (search_window),
    .combine_period          (combine_period),
    .peak_hold               (peak_hold),
    .peak_valid              (peak_valid | unit_peak_valid),
    .peak_record             (unit_peak_valid ? unit_peak_record : peak_record),
    .peak_address            (9'd0),
    .peak_threshold          (peak_threshold),
    .peak_mask               (peak_mask),
    .admit_valid             (admit_valid),
    .admit_end_index         (admit_end_index),
    .admit_hypothesis        (admit_hypothesis),
    .chain_busy              (chain_busy),
    .chain_done              (chain_done),
    .chain_dropped           (chain_dropped),
    .cell_valid              (cell_valid),
    .cell_id                 (cell_id),
    .cell_metric             (cell_metric),
    .cell_offset             (cell_offset),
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
    .cell_list_request       (cell_list_request),
    .cell_list_write         (cell_list_write),
    .cell_list_phase         (cell_list_phase),
    .cell_list_address       (cell_list_address),
    .cell_list_write_data    (cell_list_write_data),
    .cell_list_done          (cell_list_done),
    .cell_list_read_data     (cell_list_read_data),
    .measure_valid           (measure_valid),
    .measure_entry           (measure_entry),
    .measure_power           (measure_power),
    .measure_quality         (measure_quality),
    .measure_report_valid    (measure_report_valid),
    .measure_report_word     (measure_report_word),
    .measure_report_taken    (measure_report_taken),
    .report_request          (report_request),
    .report_word             (report_word),
    .report_taken            (report_taken),
    .admit_count             (admit_count),
    .admit_drop_count        (admit_drop_count),
    .burst_count             (burst_count)
  );

  cse_measure u_measure (
    .clk                  (clk_quarter_root),
    .reset                (quarter_reset),
    .scan_en              (1'b0),
    .measure_valid        (measure_valid),
    .measure_entry        (measure_entry),
    .measure_power        (measure_power),
    .measure_quality      (measure_quality),
    .measure_report_valid (measure_report_valid),
    .measure_report_word  (measure_report_word),
    .measure_report_taken (measure_report_taken),
    .measure_request      (measure_request),
    .measure_write        (measure_write),
    .measure_address      (measure_address),
    .measure_write_data   (measure_write_data),
    .measure_done         (measure_done),
    .measure_read_data    (measure_read_data),
    .measure_clear_done   (measure_clear_done)
  );

  cse_report_port u_report_port (
    .clk            (clk_core_root),
    .reset          (core_reset),
    .scan_en        (1'b0),
    .quarter_phase  (quarter_phase),
    .engine_ready   (engine_ready),
    .report_request (report_request),
    .report_word    (report_word),
    .report_taken   (report_taken),
    .report_data    (report_data),
    .report_valid   (report_valid),
    .report_ready   (report_ready)
  );

  cse_regs u_regs (
    .clk                  (clk_quarter_root),
    .reset                (quarter_reset),
    .scan_en              (1'b0),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_nop           (access_nop),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_acknowledge   (access_acknowledge),
    .access_read_data     (access_read_data),
    .engine_ready         (engine_ready),
    .search_enable        (search_enable),
    .replica_locked       (replica_locked),
    .search_running       (search_running),
    .overrun              (overrun),
    .overrun_clear        (overrun_clear),
    .drop_count           (drop_count),
    .sample_count         (sample_count),
    .chain_busy           (chain_busy),
    .admit_count          (admit_count),
    .admit_drop_count     (admit_drop_count),
    .burst_count          (burst_count),
    .threshold_setting    (threshold_setting),
    .mask_setting         (mask_setting),
    .burst_period         (burst_period),
    .search_window        (search_window),
    .combine_period       (combine_period),
    .peak_hold            (peak_hold),
    .replica_request      (replica_request),
    .replica_write        (replica_write),
    .replica_address      (replica_address),
    .replica_write_data   (replica_write_data),
    .replica_done         (replica_done),
    .replica_refused      (replica_refused),
    .replica_read_data    (replica_read_data),
    .candidate_request    (candidate_request),
    .candidate_address    (candidate_address),
    .candidate_done       (candidate_done),
    .candidate_read_data  (candidate_read_data),
    .cell_list_request    (cell_list_request),
    .cell_list_write      (cell_list_write),
    .cell_list_phase      (cell_list_phase),
    .cell_list_address    (cell_list_address),
    .cell_list_write_data (cell_list_write_data),
    .cell_list_done       (cell_list_done),
    .cell_list_read_data  (cell_list_read_data),
    .measure_request      (measure_request),
    .measure_write        (measure_write),
    .measure_address      (measure_address),
    .measure_write_data   (measure_write_data),
    .measure_done         (measure_done),
    .measure_read_data    (measure_read_data)
  );

  cse_ring_node u_ring_node (
    .clk                (clk_ring_root),
    .reset              (ring_reset),
    .scan_en            (1'b0),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .engine_ready       (engine_ready),
    .replica_locked     (replica_locked),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_nop         (access_nop),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

  cse_peak u_peak (
    .clk                 (clk_core_root),
    .reset               (core_reset),
    .scan_en             (1'b0),
    .quarter_phase       (quarter_phase),
    .write_valid         (write_valid),
    .write_index         (newest_index),
    .result_valid        (result_valid),
    .result_group        (result_end_index[0]),
    .result_end_index    (result_end_index),
    .result_select       (result_select),
    .result_data         (result_data),
    .result_taken        (result_taken),
    .peak_threshold      (peak_threshold),
    .peak_mask           (peak_mask),
    .array_next_end      (array_next_end),
    .window_next_end     (window_next_end),
    .peak_valid          (unit_peak_valid),
    .peak_record         (unit_peak_record),
    .peak_address        (),
    .candidate_request   (1'b0),
    .candidate_address   (9'd0),
    .candidate_done      (),
    .candidate_read_data ()
  );

  // ==========================================================================
  // Array stand-in
  // ==========================================================================
  // Each sample write ends the window window_lag samples older three cycles
  // later, and the next end moves on one cycle before it, as in the array.
  // While windows_on is set that window is drained, with the metrics of its
  // line of window_metrics in lanes 0 and 2 of each batch.
  reg  [255:0] window_metrics [0:4095];
  reg          windows_on = 1'b0;
  reg  [11:0]  window_lag = 12'd0;
  reg  [11:0]  window_due = 12'd0;
  reg  [1:0]   window_timer = 2'd0;
  reg          window_pending = 1'b0;
  integer      window;

  initial begin
    for (window = 0; window < 4096; window = window + 1)
      window_metrics[window] = 256'd0;
  end

  function automatic [191:0] window_batch(input [255:0] metrics, input [2:0] batch);
    begin
      window_batch         = 192'd0;
      window_batch[23:0]   = {metrics[32 * batch +: 16], 8'd0};
      window_batch[119:96] = {metrics[32 * batch + 16 +: 16], 8'd0};
    end
  endfunction

  assign result_data = window_batch(window_metrics[result_end_index], result_select);

  always @(posedge clk_core_root) begin
    if (result_taken)
      result_valid <= 1'b0;
    if (write_valid) begin
      window_pending <= 1'b1;
      window_timer   <= 2'd0;
      window_due     <= newest_index - window_lag;
    end else if (window_pending) begin
      window_timer <= window_timer + 2'd1;
      if (window_timer == 2'd1)
        array_next_end <= window_due + 12'd1;
      if (window_timer == 2'd2) begin
        window_pending <= 1'b0;
        if (windows_on) begin
          result_valid     <= 1'b1;
          result_end_index <= window_due;
        end
      end
    end
  end

  // ==========================================================================
  // Core memory windows
  // ==========================================================================
  // Replica words answer after 120 quarter periods, later than the array
  // answers any read, and a write is refused while the search runs.
  reg [29:0] replica_memory [0:255];
  reg        replica_served = 1'b0;
  integer    replica_wait = 0;
  reg        candidate_served = 1'b0;
  integer    index;

  initial begin
    for (index = 0; index < 256; index = index + 1)
      replica_memory[index] = 30'd0;
  end

  always @(posedge clk_quarter_root) begin
    replica_done   <= 1'b0;
    candidate_done <= 1'b0;
    if (!replica_request) begin
      replica_served <= 1'b0;
      replica_wait   <= 120;
    end else if (replica_wait > 0) begin
      replica_wait <= replica_wait - 1;
    end else if (!replica_served) begin
      replica_served    <= 1'b1;
      replica_done      <= 1'b1;
      replica_refused   <= replica_write & search_running;
      replica_read_data <= replica_memory[replica_address];
      if (replica_write && !search_running)
        replica_memory[replica_address] <= replica_write_data;
    end
    if (!candidate_request)
      candidate_served <= 1'b0;
    else if (!candidate_served) begin
      candidate_served    <= 1'b1;
      candidate_done      <= 1'b1;
      candidate_read_data <= {25'h1ABCDEF, candidate_address};
    end
  end

  // ==========================================================================
  // Broadcast-channel unit stand-in
  // ==========================================================================
  integer send_wait = 0;

  always @(posedge clk_quarter_root) begin
    send_done <= 1'b0;
    if (send_wait == 1 && !send_held) begin
      send_done <= 1'b1;
      send_wait <= 0;
    end else if (send_wait > 1) begin
      send_wait <= send_wait - 1;
    end
    if (send_valid)
      send_wait <= 12;
  end

  // ==========================================================================
  // Logging
  // ==========================================================================
  integer log_file;
  integer frame_bytes;
  reg [7:0] frame_out [0:15];
  integer admits = 0;
  reg [47:0] last_threshold = 48'hFFFF_FFFF_FFFF;
  integer combines = 0;

  always @(posedge clk_core_root) begin
    if (report_valid && report_ready)
      $fdisplay(log_file, "report %016x", report_data);
    if (result_taken)
      $fdisplay(log_file, "drain %03x %012x", result_end_index, u_peak.threshold);
  end

  // Ready held low for runs of core cycles, from a shift register
  always @(posedge clk_core) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    if (ready_random)
      report_ready <= ready_lfsr[3] | ready_lfsr[7];
  end

  always @(posedge clk_quarter_root) begin
    if (admit_valid) begin
      $fdisplay(log_file, "admit %03x %x", admit_end_index, admit_hypothesis);
      admits = admits + 1;
    end
    if (combine_valid) begin
      $fdisplay(log_file, "combine %0d %0d %0d %0d %03x %03x", combine_slot, combine_first,
                combine_correct, combine_known, combine_reference_frame, combine_frame);
      combines = combines + 1;
    end
    if (send_valid)
      $fdisplay(log_file, "send %0d", send_slot);
    if (unit_peak_valid)
      $fdisplay(log_file, "peak %09x", unit_peak_record);
    if (!quarter_reset && peak_threshold != last_threshold)
      $fdisplay(log_file, "threshold %012x", peak_threshold);
    if (!quarter_reset)
      last_threshold <= peak_threshold;
  end

  always @(posedge clk_ring) begin
    if (ring_out_frame) begin
      if (frame_bytes < 16)
        frame_out[frame_bytes] <= ring_out_data;
      frame_bytes <= frame_bytes + 1;
    end else if (frame_bytes != 0) begin
      $fwrite(log_file, "frame");
      for (index = 0; index < frame_bytes && index < 16; index = index + 1)
        $fwrite(log_file, " %02x", frame_out[index]);
      $fwrite(log_file, "\n");
      frame_bytes <= 0;
    end
  end

  // ==========================================================================
  // Command interpreter
  // ==========================================================================
  reg [8*16-1:0] command;
  reg [63:0]     argument [0:15];
  integer        command_file;
  integer        count;
  integer        step;
  integer        limit;

  task automatic read_arguments(input integer number);
    integer n;
    integer got;
    begin
      for (n = 0; n < number; n = n + 1)
        got = $fscanf(command_file, " %h", argument[n]);
    end
  endtask

  task automatic quarter_pulse_wait;
    begin
      @(posedge clk_quarter_root); #1;
    end
  endtask

  task automatic send_frame(input integer length);
    integer n;
    begin
      for (n = 0; n < length; n = n + 1) begin
        @(posedge clk_ring); #1;
        ring_in_frame = 1'b1;
        ring_in_data  = argument[n][7:0];
      end
      @(posedge clk_ring); #1;
      ring_in_frame = 1'b0;
      ring_in_data  = 8'd0;
    end
  endtask

  task automatic send_packed(input reg [103:0] bytes);
    integer n;
    begin
      for (n = 0; n < 13; n = n + 1) begin
        @(posedge clk_ring); #1;
        ring_in_frame = 1'b1;
        ring_in_data  = bytes[8 * (12 - n) +: 8];
      end
      @(posedge clk_ring); #1;
      ring_in_frame = 1'b0;
      ring_in_data  = 8'd0;
    end
  endtask

  reg [103:0] async_bytes;

  initial begin
    string command_path;
    string log_path;
    if (!$value$plusargs("commands=%s", command_path))
      command_path = "commands.txt";
    if (!$value$plusargs("log=%s", log_path))
      log_path = "control.log";
    command_file = $fopen(command_path, "r");
    log_file     = $fopen(log_path, "w");
    frame_bytes  = 0;
    if (command_file == 0) begin
      $display("cannot open %s", command_path);
      $finish;
    end

    while (!$feof(command_file)) begin
      command = "";
      count = $fscanf(command_file, " %s", command);
      if (count != 1)
        break;

      if (command == "reset") begin
        // Both resets, then wait for readiness
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        llr_clear_done = 1'b0;
        repeat (20) @(posedge clk_ring);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        repeat (40) @(posedge clk_core);
        llr_clear_done = 1'b1;
      end else if (command == "core_reset") begin
        read_arguments(1);
        rst_core_n = 1'b0;
        llr_clear_done = 1'b0;
        repeat (argument[0]) @(posedge clk_core);
        rst_core_n = 1'b1;
        repeat (40) @(posedge clk_core);
        llr_clear_done = 1'b1;
      end else if (command == "ring_reset") begin
        read_arguments(1);
        @(posedge clk_ring); #1;
        rst_ring_n = 1'b0;
        repeat (argument[0]) @(posedge clk_ring);
        rst_ring_n = 1'b1;
      end else if (command == "ring_cycles") begin
        read_arguments(1);
        repeat (argument[0]) @(posedge clk_ring);
      end else if (command == "core_cycles") begin
        read_arguments(1);
        repeat (argument[0]) @(posedge clk_core);
      end else if (command == "wait") begin
        read_arguments(1);
        repeat (argument[0]) @(posedge clk_quarter_root);
      end else if (command == "wait_ready") begin
        limit = 0;
        while (!engine_ready && limit < 100000) begin
          @(posedge clk_quarter_root); #1;
          limit = limit + 1;
        end
        repeat (10) @(posedge clk_ring);
      end else if (command == "frame") begin
        read_arguments(13);
        send_frame(13);
      end else if (command == "frame_async") begin
        read_arguments(13);
        for (step = 0; step < 13; step = step + 1)
          async_bytes[8 * (12 - step) +: 8] = argument[step][7:0];
        fork
          send_packed(async_bytes);
        join_none
        #1;
      end else if (command == "short_frame") begin
        read_arguments(1);
        count = argument[0];
        read_arguments(count);
        send_frame(count);
      end else if (command == "samples") begin
        read_arguments(2);
        for (step = 0; step < argument[0]; step = step + 1) begin
          @(posedge clk_core); #1;
          newest_index = sample_count[11:0];
          sample_count = sample_count + 24'd1;
          write_valid  = 1'b1;
          repeat (argument[1]) begin
            @(posedge clk_core); #1;
            write_valid = 1'b0;
          end
        end
        if (write_valid) begin
          @(posedge clk_core); #1;
          write_valid = 1'b0;
        end
      end else if (command == "windows") begin
        read_arguments(2);
        @(posedge clk_core); #1;
        windows_on = argument[0][0];
        window_lag = argument[1][11:0];
      end else if (command == "metrics") begin
        read_arguments(16);
        for (step = 0; step < 15; step = step + 1)
          window_metrics[argument[0][11:0]][16 * step +: 16] = argument[step + 1][15:0];
      end else if (command == "send_hold") begin
        read_arguments(1);
        @(posedge clk_quarter_root); #1;
        send_held = argument[0][0];
      end else if (command == "peak") begin
        read_arguments(1);
        @(posedge clk_quarter_root); #1;
        peak_valid  = 1'b1;
        peak_record = argument[0][33:0];
        @(posedge clk_quarter_root); #1;
        peak_valid = 1'b0;
      end else if (command == "busy") begin
        read_arguments(1);
        @(posedge clk_quarter_root); #1;
        chain_busy = argument[0][0];
      end else if (command == "search") begin
        read_arguments(1);
        @(posedge clk_core); #1;
        search_running = argument[0][0];
      end else if (command == "cell") begin
        read_arguments(3);
        @(posedge clk_quarter_root); #1;
        cell_valid  = 1'b1;
        cell_id     = argument[0][9:0];
        cell_metric = argument[1][15:0];
        cell_offset = argument[2][11:0];
        @(posedge clk_quarter_root); #1;
        cell_valid = 1'b0;
      end else if (command == "block") begin
        read_arguments(3);
        @(posedge clk_quarter_root); #1;
        block_valid   = 1'b1;
        block_index   = argument[0][2:0];
        block_power   = argument[1][23:0];
        block_quality = argument[2][23:0];
        @(posedge clk_quarter_root); #1;
        block_valid = 1'b0;
      end else if (command == "done") begin
        @(posedge clk_quarter_root); #1;
        chain_done = 1'b1;
        @(posedge clk_quarter_root); #1;
        chain_done = 1'b0;
      end else if (command == "dropped") begin
        @(posedge clk_quarter_root); #1;
        chain_dropped = 1'b1;
        @(posedge clk_quarter_root); #1;
        chain_dropped = 1'b0;
      end else if (command == "wait_admit") begin
        read_arguments(1);
        limit = 0;
        while (admits < argument[0] && limit < 200000) begin
          @(posedge clk_quarter_root); #1;
          limit = limit + 1;
        end
        if (limit >= 200000)
          $fdisplay(log_file, "timeout admit");
      end else if (command == "wait_combine") begin
        read_arguments(1);
        limit = 0;
        while (combines < argument[0] && limit < 200000) begin
          @(posedge clk_quarter_root); #1;
          limit = limit + 1;
        end
        if (limit >= 200000)
          $fdisplay(log_file, "timeout combine");
      end else if (command == "ready_random") begin
        read_arguments(1);
        @(posedge clk_core); #1;
        ready_random = argument[0][0];
        report_ready = 1'b1;
      end else if (command == "mark") begin
        read_arguments(1);
        $fdisplay(log_file, "mark %0d", argument[0]);
      end else begin
        $display("unknown command %0s", command);
        $finish;
      end
    end

    repeat (200) @(posedge clk_ring);
    $fdisplay(log_file, "end");
    $fclose(log_file);
    $finish;
  end

endmodule
