// ============================================================================
// cse_scheduler.v : candidate admission, cell list and combining
// ============================================================================
module cse_scheduler (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // Sample stream and settings
  // Only the low bits of the sample count are needed to follow it, and
  // the peak record carries all that the scheduler uses of a peak.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [23:0] sample_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [11:0] newest_index,
  input  wire [11:0] window_next_end,
  input  wire [15:0] threshold_setting,
  input  wire [14:0] mask_setting,
  input  wire [23:0] burst_period,
  input  wire [23:0] search_window,
  input  wire [3:0]  combine_period,
  input  wire [7:0]  peak_hold,

  // Peaks and redirection
  input  wire        peak_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [33:0] peak_record,
  input  wire [8:0]  peak_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [47:0] peak_threshold,
  output wire [14:0] peak_mask,

  // Admission
  output reg         admit_valid,
  output reg  [11:0] admit_end_index,
  output reg  [3:0]  admit_hypothesis,

  // Chain results
  input  wire        chain_busy,
  input  wire        chain_done,
  input  wire        chain_dropped,
  input  wire        cell_valid,
  input  wire [9:0]  cell_id,
  input  wire [15:0] cell_metric,
  input  wire [11:0] cell_offset,
  input  wire        block_valid,
  input  wire [2:0]  block_index,
  input  wire [23:0] block_power,
  input  wire [23:0] block_quality,

  // Combining and sending
  output reg         combine_valid,
  output reg  [1:0]  combine_slot,
  output reg         combine_first,
  output reg         combine_correct,
  output reg         combine_known,
  output reg  [9:0]  combine_reference_frame,
  output reg  [9:0]  combine_frame,
  output reg         send_valid,
  output reg  [1:0]  send_slot,
  input  wire        send_done,

  // Cell list window
  input  wire        cell_list_request,
  input  wire        cell_list_write,
  input  wire        cell_list_phase,
  input  wire [6:0]  cell_list_address,
  input  wire [63:0] cell_list_write_data,
  output reg         cell_list_done,
  output wire [63:0] cell_list_read_data,

  // Measurement engine
  output reg         measure_valid,
  output wire [7:0]  measure_entry,
  output wire [23:0] measure_power,
  output wire [23:0] measure_quality,
  input  wire        measure_report_valid,
  input  wire [63:0] measure_report_word,
  output reg         measure_report_taken,

  // Reports and counters
  output reg         report_request,
  output reg  [63:0] report_word,
  input  wire        report_taken,
  output reg  [15:0] admit_count,
  output reg  [15:0] admit_drop_count,
  output reg  [15:0] burst_count
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam [11:0] AGE_LIMIT      = 12'd256;
  localparam [11:0] WAIT_LIMIT     = 12'd224;
  localparam [8:0]  HOLD_MARGIN    = 9'd4;
  localparam [6:0]  RECORD_ENTRIES = 7'd96;
  localparam [6:0]  RECORD_FIRST   = 7'd32;
  localparam [8:0]  NEVER_SERVED   = 9'd256;
  // At 7.68 Msps the chain is free at most CHAIN_SPAN samples after its
  // admitted end sample, so it refuses a timing that ends less than
  // CHAIN_SPAN - AGE_LIMIT samples after that end sample. A listed timing
  // may move by the tolerance of one timing, so a candidate yields to a
  // listed timing at most YIELD_REACH samples after it.
  localparam [11:0] CHAIN_SPAN     = 12'd925;
  localparam [2:0]  TOLERANCE      = 3'd7;
  localparam [23:0] YIELD_REACH    = {12'd0, CHAIN_SPAN - AGE_LIMIT} + {21'd0, TOLERANCE} - 24'd1;

  localparam [1:0] REASON_LATE        = 2'd0;
  localparam [1:0] REASON_OVERWRITTEN = 2'd1;
  localparam [1:0] REASON_QUEUE_FULL  = 2'd2;

  localparam [1:0] SLOT_FREE    = 2'd0;
  localparam [1:0] SLOT_FILLING = 2'd1;
  localparam [1:0] SLOT_CLOSED  = 2'd2;
  localparam [1:0] SLOT_SENDING = 2'd3;

  localparam [3:0] CHAIN_IDLE     = 4'd0;
  localparam [3:0] CHAIN_RUN      = 4'd1;
  localparam [3:0] CHAIN_SEARCH   = 4'd2;
  localparam [3:0] CHAIN_SLOT     = 4'd3;
  localparam [3:0] CHAIN_UPDATE   = 4'd4;
  localparam [3:0] CHAIN_COMBINE  = 4'd5;
  localparam [3:0] CHAIN_CELL     = 4'd6;
  localparam [3:0] CHAIN_MEASURE  = 4'd7;
  localparam [3:0] CHAIN_MREPORT  = 4'd8;
  localparam [3:0] CHAIN_END      = 4'd9;
  localparam [3:0] CHAIN_DROP     = 4'd10;

  localparam [2:0] ADMIT_IDLE   = 3'd0;
  localparam [2:0] ADMIT_SCAN   = 3'd1;
  localparam [2:0] ADMIT_CHECK  = 3'd2;
  localparam [2:0] ADMIT_RECORD = 3'd3;
  localparam [2:0] ADMIT_TURN   = 3'd4;

  localparam [2:0] MEMORY_IDLE   = 3'd0;
  localparam [2:0] MEMORY_READ   = 3'd1;
  localparam [2:0] MEMORY_MODIFY = 3'd2;
  localparam [2:0] MEMORY_WRITE  = 3'd3;
  localparam [2:0] MEMORY_SCAN   = 3'd4;

  localparam [2:0] OPERATION_RING   = 3'd0;
  localparam [2:0] OPERATION_UPDATE = 3'd1;
  localparam [2:0] OPERATION_SEARCH = 3'd2;
  localparam [2:0] OPERATION_RECORD = 3'd3;
  localparam [2:0] OPERATION_LOOKUP = 3'd4;

  integer k;

  // Primary sequence N_ID2 of a hypothesis
  function [1:0] primary_of;
    input [3:0] hypothesis;
    begin
      if (hypothesis < 4'd5)
        primary_of = 2'd0;
      else if (hypothesis < 4'd10)
        primary_of = 2'd1;
      else
        primary_of = 2'd2;
    end
  endfunction

  // Same timing: within TIMING_TOLERANCE samples either way
  function timing_near;
    input [23:0] first;
    input [23:0] second;
    reg   [23:0] difference;
    begin
      difference  = first - second;
      timing_near = (difference[23:3] == 21'd0)
                  | ((difference[23:3] == 21'h1FFFFF) & (difference[2:0] != 3'd0));
    end
  endfunction

  assign peak_mask = mask_setting;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // Every input from the core and half domains is registered before use,
  // because those paths are timed at the core period.
  reg  [1:0]  sample_low;
  reg  [1:0]  sample_delta;
  reg  [11:0] newest_stage;
  reg  [11:0] newest;
  reg  [11:0] next_window;
  reg         peak_event;
  reg  [31:0] peak_fields;
  reg         cell_event;
  reg         block_event;
  reg         done_event;
  reg         dropped_event;
  reg         send_done_event;
  reg         chain_busy_level;
  reg  [9:0]  chain_cell_id;
  reg  [15:0] chain_cell_metric;
  reg  [11:0] chain_cell_offset;
  reg  [2:0]  chain_block_index;
  reg  [23:0] chain_block_power;
  reg  [23:0] chain_block_quality;

  always @(posedge clk) begin
    if (reset) begin
      sample_low          <= 2'd0;
      sample_delta        <= 2'd0;
      newest_stage        <= 12'd0;
      newest              <= 12'd0;
      next_window         <= 12'd0;
      peak_event          <= 1'b0;
      peak_fields         <= 32'd0;
      cell_event          <= 1'b0;
      block_event         <= 1'b0;
      done_event          <= 1'b0;
      dropped_event       <= 1'b0;
      send_done_event     <= 1'b0;
      chain_busy_level    <= 1'b0;
      chain_cell_id       <= 10'd0;
      chain_cell_metric   <= 16'd0;
      chain_cell_offset   <= 12'd0;
      chain_block_index   <= 3'd0;
      chain_block_power   <= 24'd0;
      chain_block_quality <= 24'd0;
    end else begin
      sample_low      <= sample_count[1:0];
      sample_delta    <= sample_count[1:0] - sample_low;
      newest_stage    <= newest_index;
      newest          <= newest_stage;
      next_window     <= window_next_end;
      peak_event      <= peak_valid;
      cell_event      <= cell_valid;
      block_event     <= block_valid;
      done_event      <= chain_done;
      dropped_event   <= chain_dropped;
      send_done_event <= send_done;
      chain_busy_level <= chain_busy;
      if (peak_valid)
        peak_fields <= peak_record[31:0];
      if (cell_valid) begin
        chain_cell_id     <= cell_id;
        chain_cell_metric <= cell_metric;
        chain_cell_offset <= cell_offset;
      end
      if (block_valid) begin
        chain_block_index   <= block_index;
        chain_block_power   <= block_power;
        chain_block_quality <= block_quality;
      end
    end
  end

  // ==========================================================================
  // Burst counter
  // ==========================================================================
  reg  [23:0] position;
  reg         burst_end;
  wire [24:0] position_sum;
  wire        burst_wrap;

  assign position_sum = {1'b0, position} + {23'd0, sample_delta};
  assign burst_wrap   = (burst_period != 24'd0) & (position_sum >= {1'b0, burst_period});

  always @(posedge clk) begin
    if (reset) begin
      position    <= 24'd0;
      burst_count <= 16'd0;
      burst_end   <= 1'b0;
    end else begin
      burst_end <= burst_wrap;
      if (burst_wrap) begin
        position    <= position_sum[23:0] - burst_period;
        burst_count <= burst_count + 16'd1;
      end else begin
        position <= position_sum[23:0];
      end
    end
  end

  // ==========================================================================
  // Peak intake
  // ==========================================================================
  // The timing is taken in the cycle after the capture, and the hold
  // decision in the next.
  wire [11:0] capture_age;
  wire [24:0] timing_raw;
  wire [23:0] capture_timing;
  reg         peak_taken;
  reg  [15:0] peak_metric;
  reg  [11:0] peak_end;
  reg  [3:0]  peak_hypothesis;
  reg  [1:0]  peak_primary;
  reg  [23:0] peak_timing;

  assign capture_age    = newest - peak_fields[27:16];
  assign timing_raw     = {1'b0, position} - 25'd1 - {13'd0, capture_age};
  assign capture_timing = (timing_raw[24] && burst_period != 24'd0) ? (timing_raw[23:0] + burst_period)
                                                                    : timing_raw[23:0];

  always @(posedge clk) begin
    if (reset) begin
      peak_taken      <= 1'b0;
      peak_metric     <= 16'd0;
      peak_end        <= 12'd0;
      peak_hypothesis <= 4'd0;
      peak_primary    <= 2'd0;
      peak_timing     <= 24'd0;
    end else begin
      peak_taken      <= peak_event & ((search_window == 24'd0) | (capture_timing < search_window));
      peak_metric     <= peak_fields[15:0];
      peak_end        <= peak_fields[27:16];
      peak_hypothesis <= peak_fields[31:28];
      peak_primary    <= primary_of(peak_fields[31:28]);
      peak_timing     <= capture_timing;
    end
  end

  // ==========================================================================
  // Peak hold
  // ==========================================================================
  // One held candidate for each primary sequence. A peak meets only the
  // held candidate of its own sequence.
  reg  [2:0]  held_valid;
  reg  [11:0] held_end [0:2];
  reg  [3:0]  held_hypothesis [0:2];
  reg  [15:0] held_metric [0:2];
  reg  [23:0] held_timing [0:2];
  reg  [2:0]  hold_active;
  reg  [2:0]  hold_expired;
  reg  [2:0]  within_hold;
  reg  [2:0]  peak_here;
  reg  [2:0]  displaced;
  reg  [2:0]  release_held;
  reg  [11:0] hold_distance;
  reg  [11:0] held_age;
  reg  [11:0] window_distance;
  reg  [1:0]  release_primary;
  reg  [2:0]  admit_state;
  reg         insert_valid;
  reg  [11:0] insert_end;
  reg  [3:0]  insert_hypothesis;
  reg  [15:0] insert_metric;
  reg  [23:0] insert_timing;
  wire        insert_consumed;
  wire        release_any;
  wire        lost_peak;
  wire        queue_open;

  assign queue_open = (admit_state == ADMIT_IDLE);

  always @(*) begin
    for (k = 0; k < 3; k = k + 1) begin
      hold_distance   = peak_end - held_end[k];
      held_age        = newest - held_end[k];
      window_distance = next_window - held_end[k];
      peak_here[k]    = peak_taken & (peak_primary == k[1:0]);
      within_hold[k]  = held_valid[k] & (hold_distance <= {4'd0, peak_hold});
      hold_active[k]  = held_valid[k] & (window_distance <= {4'd0, peak_hold});
      hold_expired[k] = held_valid[k] & (held_age > {3'd0, {1'b0, peak_hold} + HOLD_MARGIN});
      displaced[k]    = peak_here[k] & held_valid[k] & ~within_hold[k];
    end
  end

  // One release a cycle through the insertion register. A displaced
  // candidate goes first, so that its new peak is not lost, then expired
  // ones, the lowest sequence first. Expiries wait while an admission
  // choice holds the queue, so that the register is free for the one
  // displacement that a sample period can bring.
  always @(*) begin
    release_held    = 3'd0;
    release_primary = 2'd0;
    if (!insert_valid) begin
      if (displaced != 3'd0) begin
        release_held = displaced;
      end else if (queue_open) begin
        for (k = 2; k >= 0; k = k - 1) begin
          if (hold_expired[k] && !peak_here[k])
            release_held = 3'd1 << k;
        end
      end
    end
    for (k = 0; k < 3; k = k + 1) begin
      if (release_held[k])
        release_primary = k[1:0];
    end
  end

  assign release_any = release_held != 3'd0;
  assign lost_peak   = insert_valid & (displaced != 3'd0);

  always @(posedge clk) begin
    if (reset) begin
      held_valid     <= 3'd0;
      peak_threshold <= 48'hFFFF_FFFF_FFFF;
      for (k = 0; k < 3; k = k + 1) begin
        held_end[k]        <= 12'd0;
        held_hypothesis[k] <= 4'd0;
        held_metric[k]     <= 16'd0;
        held_timing[k]     <= 24'd0;
      end
    end else begin
      for (k = 0; k < 3; k = k + 1) begin
        if (peak_here[k] && (!held_valid[k] || (within_hold[k] && peak_metric > held_metric[k]) || release_held[k])) begin
          held_valid[k]      <= 1'b1;
          held_end[k]        <= peak_end;
          held_hypothesis[k] <= peak_hypothesis;
          held_metric[k]     <= peak_metric;
          held_timing[k]     <= peak_timing;
        end else if (release_held[k]) begin
          held_valid[k] <= 1'b0;
        end

        // Threshold of the window that ends next. The array names that
        // window at least 127 core cycles before it ends and moves on one
        // cycle before, so the peak unit takes the drained window's own
        // threshold at its first drain cycle.
        peak_threshold[16*k +: 16] <= hold_active[k] ? held_metric[k] : threshold_setting;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      insert_valid      <= 1'b0;
      insert_end        <= 12'd0;
      insert_hypothesis <= 4'd0;
      insert_metric     <= 16'd0;
      insert_timing     <= 24'd0;
    end else if (release_any) begin
      insert_valid      <= 1'b1;
      insert_end        <= held_end[release_primary];
      insert_hypothesis <= held_hypothesis[release_primary];
      insert_metric     <= held_metric[release_primary];
      insert_timing     <= held_timing[release_primary];
    end else if (insert_consumed) begin
      insert_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================
  reg  [7:0]  queue_valid;
  reg  [7:0]  queue_looked;
  reg  [7:0]  queue_served;
  reg  [7:0]  queue_blocked;
  reg  [7:0]  queue_yielded;
  reg  [7:0]  queue_stamp [0:7];
  reg  [11:0] queue_end [0:7];
  reg  [3:0]  queue_hypothesis [0:7];
  reg  [15:0] queue_metric [0:7];
  reg  [23:0] queue_timing [0:7];
  reg         drop_valid;
  reg  [33:0] drop_fields;

  // Lowest free entry
  reg  [2:0]  free_index;
  reg         free_found;

  always @(*) begin
    free_found = 1'b0;
    free_index = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (!queue_valid[k]) begin
        free_found = 1'b1;
        free_index = k[2:0];
      end
    end
  end

  // Smallest metric, lowest index on a tie, by a tree of comparisons
  reg  [2:0]  pair_index [0:3];
  reg  [15:0] pair_metric [0:3];
  reg  [2:0]  half_index [0:1];
  reg  [15:0] half_metric [0:1];
  reg  [2:0]  smallest_index;
  reg  [15:0] smallest_metric;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (queue_metric[2 * k + 1] < queue_metric[2 * k]) begin
        pair_index[k]  = {k[1:0], 1'b1};
        pair_metric[k] = queue_metric[2 * k + 1];
      end else begin
        pair_index[k]  = {k[1:0], 1'b0};
        pair_metric[k] = queue_metric[2 * k];
      end
    end
    for (k = 0; k < 2; k = k + 1) begin
      if (pair_metric[2 * k + 1] < pair_metric[2 * k]) begin
        half_index[k]  = pair_index[2 * k + 1];
        half_metric[k] = pair_metric[2 * k + 1];
      end else begin
        half_index[k]  = pair_index[2 * k];
        half_metric[k] = pair_metric[2 * k];
      end
    end
    if (half_metric[1] < half_metric[0]) begin
      smallest_index  = half_index[1];
      smallest_metric = half_metric[1];
    end else begin
      smallest_index  = half_index[0];
      smallest_metric = half_metric[0];
    end
  end

  // Expired entries, lowest index first. The ages are registered, and an
  // entry written in the previous cycle is not taken from that register.
  reg  [7:0]  expired;
  reg  [7:0]  patient;
  reg  [7:0]  expired_seen;
  reg  [7:0]  fresh;
  reg  [2:0]  expired_index;
  reg         expired_found;
  reg  [11:0] entry_age;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      entry_age  = newest - queue_end[k];
      expired[k] = entry_age > AGE_LIMIT;
      patient[k] = entry_age < WAIT_LIMIT;
    end
  end

  always @(*) begin
    expired_found = 1'b0;
    expired_index = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (expired_seen[k] && queue_valid[k] && !fresh[k]) begin
        expired_found = 1'b1;
        expired_index = k[2:0];
      end
    end
  end

  // Insertion and expiry decisions
  wire insert_free;
  wire insert_replace;
  wire insert_reject;
  wire expire_now;
  wire queue_write;
  wire [2:0] queue_write_index;

  assign insert_free       = queue_open & insert_valid & free_found;
  assign insert_replace    = queue_open & insert_valid & ~free_found & ~drop_valid & (insert_metric > smallest_metric);
  assign insert_reject     = queue_open & insert_valid & ~free_found & ~drop_valid & (insert_metric <= smallest_metric);
  assign insert_consumed   = insert_free | insert_replace | insert_reject;
  assign expire_now        = queue_open & ~insert_valid & ~drop_valid & expired_found;
  assign queue_write       = insert_free | insert_replace;
  assign queue_write_index = insert_free ? free_index : smallest_index;

  always @(posedge clk) begin
    if (reset) begin
      expired_seen <= 8'd0;
      fresh        <= 8'd0;
    end else begin
      expired_seen <= expired;
      fresh        <= queue_write ? (8'd1 << queue_write_index) : 8'd0;
    end
  end

  // Entry payload on a gated clock: it is written only from the insertion
  // register, so the register's valid bit is the enable.
  reg  payload_enable;
  wire payload_clk;

  always @(posedge clk) begin
    if (reset)
      payload_enable <= 1'b1;
    else
      payload_enable <= insert_valid | release_any;
  end

  cse_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always @(posedge payload_clk) begin
    if (reset) begin
      for (k = 0; k < 8; k = k + 1) begin
        queue_end[k]        <= 12'd0;
        queue_hypothesis[k] <= 4'd0;
        queue_metric[k]     <= 16'd0;
        queue_timing[k]     <= 24'd0;
      end
    end else if (queue_write) begin
      queue_end[queue_write_index]        <= insert_end;
      queue_hypothesis[queue_write_index] <= insert_hypothesis;
      queue_metric[queue_write_index]     <= insert_metric;
      queue_timing[queue_write_index]     <= insert_timing;
    end
  end

  // ==========================================================================
  // Lookup engine
  // ==========================================================================
  reg         lookup_busy;
  reg  [2:0]  lookup_target;
  wire [23:0] lookup_timing;
  wire [1:0]  lookup_primary;
  reg         lookup_abort;
  reg         lookup_done;
  reg         lookup_found;
  reg  [7:0]  lookup_stamp;
  reg  [2:0]  lookup_next;
  reg         lookup_wanted;

  always @(*) begin
    lookup_wanted = 1'b0;
    lookup_next   = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (queue_valid[k] && !queue_looked[k]) begin
        lookup_wanted = 1'b1;
        lookup_next   = k[2:0];
      end
    end
  end

  wire lookup_start;
  wire admit_remove;
  wire check_drop;
  wire yield_now;
  reg  turn_yield;
  reg  [2:0] best_index;

  assign lookup_start  = queue_open & ~lookup_busy & lookup_wanted;
  assign lookup_timing  = queue_timing[lookup_target];
  assign lookup_primary = primary_of(queue_hypothesis[lookup_target]);

  always @(posedge clk) begin
    if (reset) begin
      lookup_busy   <= 1'b0;
      lookup_target <= 3'd0;
      lookup_abort  <= 1'b0;
    end else begin
      if (lookup_start) begin
        lookup_busy   <= 1'b1;
        lookup_target <= lookup_next;
        lookup_abort  <= 1'b0;
      end else if (lookup_done) begin
        lookup_busy <= 1'b0;
      end
      if (lookup_busy && !lookup_done) begin
        if ((queue_write && queue_write_index == lookup_target)
            || (expire_now && expired_index == lookup_target))
          lookup_abort <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================
  reg  [2:0]  scan_index;
  reg         best_valid;
  reg  [24:0] best_key;
  reg  [7:0]  admit_sequence;
  reg  [6:0]  record_write;
  reg  [6:0]  record_count;
  reg         record_done;
  reg  [3:0]  chain_state;
  wire [8:0]  scan_served;
  wire [24:0] scan_key;
  wire        admit_start;
  wire [11:0] best_age;
  wire [7:0]  scan_stamp;

  // Admission wait. An inserted candidate marks the other sequences'
  // held candidates, and admission waits until they have left their holds,
  // so that blocks which overlap reach the choice together, or until a
  // waiting candidate is WAIT_LIMIT samples old. The marks are taken at
  // insertion, before the peak of the newest window can be held, so a
  // peak that comes while the lookups run is not waited for.
  reg  [2:0]  wait_held;
  reg         admission_wait;
  wire [1:0]  insert_primary;

  assign insert_primary = primary_of(insert_hypothesis);

  always @(posedge clk) begin
    if (reset) begin
      wait_held      <= 3'd0;
      admission_wait <= 1'b0;
    end else begin
      if (admit_remove)
        wait_held <= 3'd0;
      else if (queue_write)
        wait_held <= wait_held | (held_valid & ~(3'd1 << insert_primary));
      else
        wait_held <= wait_held & ~release_held;
      admission_wait <= (wait_held != 3'd0) & ((queue_valid & ~patient) == 8'd0);
    end
  end

  assign scan_stamp  = queue_stamp[scan_index];
  assign scan_served = queue_served[scan_index] ? {1'b0, admit_sequence - scan_stamp} : NEVER_SERVED;
  assign scan_key    = {scan_served, queue_metric[scan_index]};
  assign best_age    = newest - queue_end[best_index];
  assign admit_start = queue_open & (chain_state == CHAIN_IDLE) & ~chain_busy_level
                     & ((queue_valid & ~queue_yielded) != 8'd0)
                     & ((queue_valid & ~queue_looked) == 8'd0) & ~lookup_busy & ~insert_valid & ~release_any
                     & ~admission_wait;
  // An expiry in the cycle that starts a choice can leave the scan with no
  // candidate. The choice then ends without acting on best_index.
  assign check_drop   = (admit_state == ADMIT_CHECK) & best_valid & (best_age > AGE_LIMIT) & ~drop_valid;
  assign admit_remove = (admit_state == ADMIT_CHECK) & best_valid & (best_age <= AGE_LIMIT) & ~turn_yield;
  assign yield_now    = (admit_state == ADMIT_CHECK) & best_valid & (best_age <= AGE_LIMIT) & turn_yield;

  // Admitted candidate
  reg  [11:0] chain_end;
  reg  [3:0]  chain_hypothesis;
  reg  [15:0] chain_metric;
  reg  [23:0] chain_timing;
  reg  [15:0] chain_burst;
  wire        previous_burst;

  assign previous_burst = (burst_period != 24'd0) & (queue_timing[best_index] >= position);

  // ==========================================================================
  // Turn list
  // ==========================================================================
  // Timings refused while the chain ran. A candidate that ends no more than
  // YIELD_REACH samples before an entry's timing yields to that entry when
  // the entry's timing was served longer ago, because its own chain would
  // keep the chain busy past that timing's admission limit.
  reg  [3:0]  turn_valid;
  reg  [1:0]  turn_primary [0:3];
  reg  [23:0] turn_timing [0:3];
  reg  [3:0]  turn_served;
  reg  [7:0]  turn_stamp [0:3];
  reg  [3:0]  turn_period;
  wire        chain_running;
  wire [2:0]  refused_index;
  wire [1:0]  refused_primary;
  wire        refuse_now;
  wire [1:0]  best_primary;
  reg  [3:0]  refused_match;
  reg  [3:0]  admitted_match;
  reg  [3:0]  yield_hit;
  reg  [1:0]  turn_write_index;
  reg         turn_write_found;
  reg  [23:0] turn_raw;
  reg  [23:0] turn_distance;
  reg  [8:0]  turn_since;

  assign chain_running = (chain_state != CHAIN_IDLE);

  assign refused_index   = expire_now ? expired_index : best_index;
  assign refused_primary = primary_of(queue_hypothesis[refused_index]);
  assign refuse_now      = (expire_now | check_drop) & queue_blocked[refused_index] & (burst_period != 24'd0);
  assign best_primary    = primary_of(queue_hypothesis[best_index]);

  // Entry of a refused timing: its own, else the lowest free one
  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      refused_match[k]  = turn_valid[k] & (turn_primary[k] == refused_primary)
                        & timing_near(turn_timing[k], queue_timing[refused_index]);
      admitted_match[k] = turn_valid[k] & (turn_primary[k] == best_primary)
                        & timing_near(turn_timing[k], queue_timing[best_index]);
    end
    turn_write_found = 1'b0;
    turn_write_index = 2'd0;
    for (k = 3; k >= 0; k = k - 1) begin
      if (!turn_valid[k]) begin
        turn_write_found = 1'b1;
        turn_write_index = k[1:0];
      end
    end
    for (k = 3; k >= 0; k = k - 1) begin
      if (refused_match[k]) begin
        turn_write_found = 1'b1;
        turn_write_index = k[1:0];
      end
    end
  end

  // Yield test of the best candidate
  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      turn_raw      = turn_timing[k] - queue_timing[best_index];
      turn_distance = (turn_timing[k] < queue_timing[best_index]) ? (turn_raw + burst_period) : turn_raw;
      turn_since    = turn_served[k] ? {1'b0, admit_sequence - turn_stamp[k]} : NEVER_SERVED;
      yield_hit[k]  = turn_valid[k] & ~admitted_match[k] & (turn_distance <= YIELD_REACH)
                    & (turn_since > best_key[24:16]);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      turn_valid  <= 4'd0;
      turn_served <= 4'd0;
      turn_period <= 4'd0;
      turn_yield  <= 1'b0;
      for (k = 0; k < 4; k = k + 1) begin
        turn_primary[k] <= 2'd0;
        turn_timing[k]  <= 24'd0;
        turn_stamp[k]   <= 8'd0;
      end
    end else begin
      turn_yield <= (burst_period != 24'd0) & (yield_hit != 4'd0);

      // Ageing at a burst end, clearing at an admission
      turn_valid <= turn_valid & ~(burst_end ? turn_period : 4'd0) & ~(admit_remove ? admitted_match : 4'd0);
      if (burst_end)
        turn_period <= 4'hF;

      if (refuse_now && turn_write_found) begin
        turn_valid[turn_write_index]   <= 1'b1;
        turn_period[turn_write_index]  <= 1'b0;
        turn_primary[turn_write_index] <= refused_primary;
        turn_timing[turn_write_index]  <= queue_timing[refused_index];
        turn_served[turn_write_index]  <= queue_served[refused_index];
        turn_stamp[turn_write_index]   <= queue_stamp[refused_index];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      admit_state      <= ADMIT_IDLE;
      scan_index       <= 3'd0;
      best_valid       <= 1'b0;
      best_key         <= 25'd0;
      best_index       <= 3'd0;
      admit_valid      <= 1'b0;
      admit_end_index  <= 12'd0;
      admit_hypothesis <= 4'd0;
      admit_count      <= 16'd0;
      chain_end        <= 12'd0;
      chain_hypothesis <= 4'd0;
      chain_metric     <= 16'd0;
      chain_timing     <= 24'd0;
      chain_burst      <= 16'd0;
      admit_sequence         <= 8'd0;
      record_write     <= 7'd0;
      record_count     <= 7'd0;
    end else begin
      admit_valid <= 1'b0;
      case (admit_state)
        ADMIT_IDLE: begin
          if (admit_start) begin
            scan_index  <= 3'd0;
            best_valid  <= 1'b0;
            admit_state <= ADMIT_SCAN;
          end
        end

        // One entry per cycle: longest unserved timing, then metric
        ADMIT_SCAN: begin
          if (queue_valid[scan_index] && !queue_yielded[scan_index] && (!best_valid || scan_key > best_key)) begin
            best_valid <= 1'b1;
            best_key   <= scan_key;
            best_index <= scan_index;
          end
          scan_index <= scan_index + 3'd1;
          if (scan_index == 3'd7)
            admit_state <= ADMIT_TURN;
        end

        ADMIT_TURN: begin
          admit_state <= ADMIT_CHECK;
        end

        ADMIT_CHECK: begin
          if (admit_remove) begin
            admit_valid      <= 1'b1;
            admit_end_index  <= queue_end[best_index];
            admit_hypothesis <= queue_hypothesis[best_index];
            admit_count      <= admit_count + 16'd1;
            chain_end        <= queue_end[best_index];
            chain_hypothesis <= queue_hypothesis[best_index];
            chain_metric     <= queue_metric[best_index];
            chain_timing     <= queue_timing[best_index];
            chain_burst      <= burst_count - {15'd0, previous_burst};
            admit_state      <= ADMIT_RECORD;
          end else if (check_drop || yield_now || !best_valid) begin
            admit_state <= ADMIT_IDLE;
          end
        end

        default: begin
          if (record_done) begin
            record_write <= (record_write == RECORD_ENTRIES - 7'd1) ? 7'd0 : record_write + 7'd1;
            if (record_count != RECORD_ENTRIES)
              record_count <= record_count + 7'd1;
            admit_sequence    <= admit_sequence + 8'd1;
            admit_state <= ADMIT_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Queue flags
  // ==========================================================================
  always @(posedge clk) begin
    if (reset) begin
      queue_valid   <= 8'd0;
      queue_looked  <= 8'd0;
      queue_served  <= 8'd0;
      queue_blocked <= 8'd0;
      queue_yielded <= 8'd0;
      for (k = 0; k < 8; k = k + 1)
        queue_stamp[k] <= 8'd0;
    end else begin
      if (lookup_done && !lookup_abort) begin
        queue_looked[lookup_target] <= 1'b1;
        queue_served[lookup_target] <= lookup_found;
        queue_stamp[lookup_target]  <= lookup_stamp;
      end
      if (queue_write) begin
        queue_valid[queue_write_index]   <= 1'b1;
        queue_looked[queue_write_index]  <= 1'b0;
        queue_blocked[queue_write_index] <= chain_running;
        queue_yielded[queue_write_index] <= 1'b0;
      end
      if (yield_now)
        queue_yielded[best_index] <= 1'b1;
      if (expire_now)
        queue_valid[expired_index] <= 1'b0;
      if (admit_remove || check_drop)
        queue_valid[best_index] <= 1'b0;
      if (admit_state == ADMIT_RECORD && record_done)
        queue_looked <= 8'd0;
    end
  end

  // ==========================================================================
  // Drop report register
  // ==========================================================================
  wire        drop_load;
  wire [33:0] drop_next;
  wire        drop_to_output;
  wire [2:0]  drop_entry;

  assign drop_entry = expire_now ? expired_index : (check_drop ? best_index : smallest_index);
  assign drop_load  = insert_replace | insert_reject | expire_now | check_drop;
  assign drop_next  = insert_reject ? {insert_end, insert_hypothesis, insert_metric, REASON_QUEUE_FULL}
                    : {queue_end[drop_entry], queue_hypothesis[drop_entry], queue_metric[drop_entry],
                       insert_replace ? REASON_QUEUE_FULL : REASON_LATE};

  always @(posedge clk) begin
    if (reset) begin
      drop_valid  <= 1'b0;
      drop_fields <= 34'd0;
    end else if (drop_load) begin
      drop_valid  <= 1'b1;
      drop_fields <= drop_next;
    end else if (drop_to_output) begin
      drop_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Cell list memory sequencer
  // ==========================================================================
  reg         memory_enable;
  reg         memory_write;
  reg  [6:0]  memory_address;
  reg  [63:0] memory_write_data;
  wire [63:0] memory_read_data;
  reg  [63:0] read_word;

  cse_sram_128x64 u_cell_list (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  reg  [2:0]  memory_state;
  reg  [2:0]  operation;
  reg  [1:0]  wait_count;
  reg  [6:0]  issue_count;
  reg  [6:0]  issue_total;
  reg  [2:0]  pipe_valid;
  reg  [6:0]  pipe_index [0:2];
  reg         search_request;
  reg         update_request;
  reg         record_request;
  reg         search_done;
  reg         update_done;
  reg         ring_hold;
  reg  [4:0]  entry_index;
  reg         entry_found;
  reg         entry_exists;
  reg         entry_phase_valid;
  reg  [9:0]  entry_phase;
  reg         free_seen;
  reg  [4:0]  free_entry;
  reg  [1:0]  chosen_slot;
  wire        ring_wanted;
  wire [6:0]  lookup_address;
  wire [6:0]  lookup_step;
  wire [6:0]  lookup_offset;
  wire [23:0] timing_difference;
  wire        timing_close;
  wire        search_match;
  wire        scan_hit;
  wire        scan_last;
  wire        stage_free;
  wire [63:0] update_word;
  wire [63:0] phase_word;

  assign ring_wanted = cell_list_request & ~ring_hold & ~cell_list_done;

  // Record words from the newest back
  assign lookup_step    = record_write + RECORD_ENTRIES - 7'd1 - issue_count;
  assign lookup_offset  = (lookup_step >= RECORD_ENTRIES) ? lookup_step - RECORD_ENTRIES : lookup_step;
  assign lookup_address = RECORD_FIRST + lookup_offset;

  assign timing_difference = lookup_timing - read_word[23:0];
  assign timing_close      = (read_word[33:32] == lookup_primary)
                           & ((timing_difference[23:3] == 21'd0)
                              | ((timing_difference[23:3] == 21'h1FFFFF) & (timing_difference[2:0] != 3'd0)));
  assign search_match      = read_word[0] & (read_word[10:1] == chain_cell_id);
  assign scan_hit          = pipe_valid[2] & ((operation == OPERATION_SEARCH) ? search_match : timing_close);
  assign scan_last         = (issue_count == issue_total) & (pipe_valid[1:0] == 2'b00);
  assign stage_free        = pipe_valid[2] & ~read_word[0];

  assign update_word = {11'd0, 1'b1, chosen_slot, chain_burst, chain_end,
                        entry_found ? read_word[21:11] : 11'd0, chain_cell_id, 1'b1};
  assign phase_word  = {read_word[63:22], cell_list_write_data[21:11], read_word[10:0]};

  // SRAM output register, also the ring read data in the cycle of
  // cell_list_done
  always @(posedge clk) begin
    read_word <= memory_read_data;
  end

  assign cell_list_read_data = read_word;

  always @(posedge clk) begin
    if (reset) begin
      memory_state        <= MEMORY_IDLE;
      operation           <= OPERATION_RING;
      wait_count          <= 2'd0;
      issue_count         <= 7'd0;
      issue_total         <= 7'd0;
      pipe_valid          <= 3'd0;
      pipe_index[0]       <= 7'd0;
      pipe_index[1]       <= 7'd0;
      pipe_index[2]       <= 7'd0;
      memory_enable       <= 1'b0;
      memory_write        <= 1'b0;
      memory_address      <= 7'd0;
      memory_write_data   <= 64'd0;
      cell_list_done      <= 1'b0;
      ring_hold           <= 1'b0;
      search_done         <= 1'b0;
      update_done         <= 1'b0;
      record_done         <= 1'b0;
      lookup_done         <= 1'b0;
      lookup_found        <= 1'b0;
      lookup_stamp        <= 8'd0;
      entry_index         <= 5'd0;
      entry_found         <= 1'b0;
      entry_exists        <= 1'b0;
      entry_phase_valid   <= 1'b0;
      entry_phase         <= 10'd0;
      free_seen           <= 1'b0;
      free_entry          <= 5'd0;
    end else begin
      cell_list_done <= 1'b0;
      search_done    <= 1'b0;
      update_done    <= 1'b0;
      record_done    <= 1'b0;
      lookup_done    <= 1'b0;
      ring_hold      <= cell_list_done;
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;

      case (memory_state)
        MEMORY_IDLE: begin
          if (ring_wanted) begin
            operation      <= OPERATION_RING;
            memory_enable  <= 1'b1;
            memory_address <= cell_list_address;
            if (cell_list_write && !cell_list_phase) begin
              memory_write      <= 1'b1;
              memory_write_data <= cell_list_write_data;
              memory_state      <= MEMORY_WRITE;
            end else begin
              wait_count   <= 2'd0;
              memory_state <= MEMORY_READ;
            end
          end else if (update_request && !update_done) begin
            operation      <= OPERATION_UPDATE;
            memory_enable  <= 1'b1;
            memory_address <= {2'b00, entry_index};
            wait_count     <= 2'd0;
            memory_state   <= MEMORY_READ;
          end else if (search_request && !search_done) begin
            operation    <= OPERATION_SEARCH;
            issue_count  <= 7'd0;
            issue_total  <= 7'd32;
            pipe_valid   <= 3'd0;
            free_seen    <= 1'b0;
            memory_state <= MEMORY_SCAN;
          end else if (record_request && !record_done) begin
            operation         <= OPERATION_RECORD;
            memory_enable     <= 1'b1;
            memory_write      <= 1'b1;
            memory_address    <= RECORD_FIRST + record_write;
            memory_write_data <= {30'd0, primary_of(chain_hypothesis), admit_sequence, chain_timing};
            memory_state      <= MEMORY_WRITE;
          end else if (lookup_busy && !lookup_done) begin
            operation    <= OPERATION_LOOKUP;
            issue_count  <= 7'd0;
            issue_total  <= record_count;
            pipe_valid   <= 3'd0;
            memory_state <= MEMORY_SCAN;
          end
        end

        // Read data is registered in read_word two cycles after the read
        MEMORY_READ: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            if (operation == OPERATION_RING && !cell_list_phase) begin
              cell_list_done <= 1'b1;
              memory_state   <= MEMORY_IDLE;
            end else begin
              memory_state <= MEMORY_MODIFY;
            end
          end
        end

        MEMORY_MODIFY: begin
          memory_enable     <= 1'b1;
          memory_write      <= 1'b1;
          memory_write_data <= (operation == OPERATION_RING) ? phase_word : update_word;
          memory_state      <= MEMORY_WRITE;
        end

        MEMORY_WRITE: begin
          if (operation == OPERATION_RING)
            cell_list_done <= 1'b1;
          if (operation == OPERATION_UPDATE)
            update_done <= 1'b1;
          if (operation == OPERATION_RECORD)
            record_done <= 1'b1;
          memory_state <= MEMORY_IDLE;
        end

        // Scans: one read per cycle, compare on the registered word
        default: begin
          pipe_valid    <= {pipe_valid[1:0], 1'b0};
          pipe_index[1] <= pipe_index[0];
          pipe_index[2] <= pipe_index[1];
          if (scan_hit || scan_last) begin
            pipe_valid   <= 3'd0;
            memory_state <= MEMORY_IDLE;
            if (operation == OPERATION_SEARCH) begin
              search_done <= 1'b1;
              if (scan_hit) begin
                entry_found       <= 1'b1;
                entry_exists      <= 1'b1;
                entry_index       <= pipe_index[2][4:0];
                entry_phase_valid <= read_word[11];
                entry_phase       <= read_word[21:12];
              end else begin
                entry_found       <= 1'b0;
                entry_exists      <= free_seen | stage_free;
                entry_index       <= free_seen ? free_entry : pipe_index[2][4:0];
                entry_phase_valid <= 1'b0;
                entry_phase       <= 10'd0;
              end
            end else begin
              lookup_done  <= 1'b1;
              lookup_found <= scan_hit;
              lookup_stamp <= read_word[31:24];
            end
          end else begin
            if (issue_count != issue_total) begin
              memory_enable  <= 1'b1;
              memory_address <= (operation == OPERATION_SEARCH) ? issue_count : lookup_address;
              pipe_valid[0]  <= 1'b1;
              pipe_index[0]  <= issue_count;
              issue_count    <= issue_count + 7'd1;
            end
            if (stage_free && !free_seen) begin
              free_seen  <= 1'b1;
              free_entry <= pipe_index[2][4:0];
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================
  reg  [1:0]  slot_state [0:3];
  reg  [9:0]  slot_cell [0:3];
  reg  [3:0]  slot_known;
  reg  [9:0]  slot_reference [0:3];
  reg  [9:0]  slot_frame [0:3];
  reg  [3:0]  slot_bursts [0:3];
  reg  [15:0] slot_last_burst [0:3];
  reg  [3:0]  slot_older [0:3];
  reg         send_busy;
  reg  [3:0]  filling;
  reg  [3:0]  closed;
  reg  [3:0]  free_slots;
  reg  [3:0]  cell_slots;
  reg  [3:0]  period_reached;
  wire [3:0]  combine_limit;
  wire [9:0]  block_frame;

  assign combine_limit = (combine_period == 4'd0) ? 4'd1 : combine_period;
  assign block_frame   = entry_phase + {chain_burst[8:0], 1'b0};

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      filling[k]        = (slot_state[k] == SLOT_FILLING);
      closed[k]         = (slot_state[k] == SLOT_CLOSED);
      free_slots[k]     = (slot_state[k] == SLOT_FREE);
      cell_slots[k]     = filling[k] & (slot_cell[k] == chain_cell_id);
      period_reached[k] = (slot_bursts[k] >= combine_limit);
    end
  end

  // Oldest slot of a set, by start order
  function [3:0] oldest_of;
    input [3:0] members;
    input [3:0] older0;
    input [3:0] older1;
    input [3:0] older2;
    input [3:0] older3;
    begin
      oldest_of[0] = members[0] & ((older0 | ~members | 4'b0001) == 4'hF);
      oldest_of[1] = members[1] & ((older1 | ~members | 4'b0010) == 4'hF);
      oldest_of[2] = members[2] & ((older2 | ~members | 4'b0100) == 4'hF);
      oldest_of[3] = members[3] & ((older3 | ~members | 4'b1000) == 4'hF);
    end
  endfunction

  function [1:0] first_of;
    input [3:0] members;
    begin
      casez (members)
        4'b???1: first_of = 2'd0;
        4'b??10: first_of = 2'd1;
        4'b?100: first_of = 2'd2;
        default: first_of = 2'd3;
      endcase
    end
  endfunction

  wire [3:0] oldest_filling;
  wire [3:0] oldest_closed;
  wire [1:0] match_slot;
  wire [1:0] free_slot;
  wire [1:0] send_next;
  wire       match_same_burst;
  wire       match_extend;
  wire       slot_decide;
  wire       slot_combine;
  wire       slot_start;
  wire       slot_close_match;
  wire       slot_evict;

  assign oldest_filling = oldest_of(filling, slot_older[0], slot_older[1], slot_older[2], slot_older[3]);
  assign oldest_closed  = oldest_of(closed, slot_older[0], slot_older[1], slot_older[2], slot_older[3]);
  assign match_slot     = first_of(cell_slots);
  assign free_slot      = first_of(free_slots);
  assign send_next      = first_of(oldest_closed);

  assign match_same_burst = (slot_last_burst[match_slot] == chain_burst);
  assign match_extend     = slot_known[match_slot] & entry_phase_valid & (slot_bursts[match_slot] < combine_limit);
  assign slot_decide      = (chain_state == CHAIN_SLOT) & ~burst_end;
  assign slot_combine     = slot_decide & (cell_slots != 4'd0) & (match_same_burst | match_extend);
  assign slot_close_match = slot_decide & (cell_slots != 4'd0) & ~match_same_burst & ~match_extend;
  assign slot_start       = slot_decide & (cell_slots == 4'd0) & (free_slots != 4'd0);
  assign slot_evict       = slot_decide & (cell_slots == 4'd0) & (free_slots == 4'd0) & (filling != 4'd0)
                          & (closed == 4'd0) & ~send_busy;

  always @(posedge clk) begin
    if (reset) begin
      for (k = 0; k < 4; k = k + 1) begin
        slot_state[k]      <= SLOT_FREE;
        slot_cell[k]       <= 10'd0;
        slot_reference[k]  <= 10'd0;
        slot_frame[k]      <= 10'd0;
        slot_bursts[k]     <= 4'd0;
        slot_last_burst[k] <= 16'd0;
        slot_older[k]      <= 4'd0;
      end
      slot_known              <= 4'd0;
      send_busy               <= 1'b0;
      send_valid              <= 1'b0;
      send_slot               <= 2'd0;
      chosen_slot             <= 2'd0;
      combine_slot            <= 2'd0;
      combine_first           <= 1'b0;
      combine_correct         <= 1'b0;
      combine_known           <= 1'b0;
      combine_reference_frame <= 10'd0;
      combine_frame           <= 10'd0;
    end else begin
      send_valid <= 1'b0;

      // Close at the end of a burst period
      if (burst_end) begin
        for (k = 0; k < 4; k = k + 1) begin
          if (filling[k] && (!slot_known[k] || period_reached[k]))
            slot_state[k] <= SLOT_CLOSED;
        end
      end

      // Block placement
      if (slot_combine) begin
        chosen_slot             <= match_slot;
        combine_slot            <= match_slot;
        combine_first           <= 1'b0;
        combine_known           <= slot_known[match_slot];
        combine_reference_frame <= slot_reference[match_slot];
        if (!match_same_burst) begin
          slot_bursts[match_slot]     <= slot_bursts[match_slot] + 4'd1;
          slot_last_burst[match_slot] <= chain_burst;
          slot_frame[match_slot]      <= block_frame;
          combine_frame               <= block_frame;
          combine_correct             <= slot_known[match_slot] & (block_frame != slot_reference[match_slot]);
        end else begin
          combine_frame   <= slot_frame[match_slot];
          combine_correct <= slot_known[match_slot] & (slot_frame[match_slot] != slot_reference[match_slot]);
        end
      end
      if (slot_close_match)
        slot_state[match_slot] <= SLOT_CLOSED;
      if (slot_evict)
        slot_state[first_of(oldest_filling)] <= SLOT_CLOSED;
      if (slot_start) begin
        slot_state[free_slot]      <= SLOT_FILLING;
        slot_cell[free_slot]       <= chain_cell_id;
        slot_known[free_slot]      <= entry_phase_valid;
        slot_reference[free_slot]  <= entry_phase_valid ? block_frame : 10'd0;
        slot_frame[free_slot]      <= entry_phase_valid ? block_frame : 10'd0;
        slot_bursts[free_slot]     <= 4'd1;
        slot_last_burst[free_slot] <= chain_burst;
        for (k = 0; k < 4; k = k + 1) begin
          if (k[1:0] == free_slot)
            slot_older[k] <= 4'd0;
          else
            slot_older[k][free_slot] <= 1'b1;
        end
        chosen_slot             <= free_slot;
        combine_slot            <= free_slot;
        combine_first           <= 1'b1;
        combine_correct         <= 1'b0;
        combine_known           <= entry_phase_valid;
        combine_reference_frame <= entry_phase_valid ? block_frame : 10'd0;
        combine_frame           <= entry_phase_valid ? block_frame : 10'd0;
      end

      // Send the oldest closed slot, one at a time
      if (!send_busy && closed != 4'd0) begin
        send_valid             <= 1'b1;
        send_slot              <= send_next;
        send_busy              <= 1'b1;
        slot_state[send_next]  <= SLOT_SENDING;
      end else if (send_busy && send_done_event) begin
        send_busy              <= 1'b0;
        slot_state[send_slot]  <= SLOT_FREE;
      end
    end
  end

  // ==========================================================================
  // Chain admit_sequence
  // ==========================================================================
  reg         cell_seen;
  reg         done_seen;
  reg         dropped_seen;
  wire        output_free;
  wire        chain_to_output;
  wire [63:0] cell_report;
  wire [63:0] chain_drop_report;
  wire        combined_flag;

  assign output_free       = ~report_request;
  assign measure_entry     = {entry_index, chain_block_index};
  assign measure_power     = chain_block_power;
  assign measure_quality   = chain_block_quality;
  assign combined_flag     = slot_known[chosen_slot] & (combine_limit > 4'd1);
  assign cell_report       = {4'h1, chain_cell_id, chain_block_index, chain_end, chain_hypothesis,
                              chain_cell_offset, chain_cell_metric, chosen_slot, combined_flag};
  assign chain_drop_report = {4'h3, chain_end, chain_hypothesis, chain_metric, REASON_OVERWRITTEN, 26'd0};
  assign chain_to_output   = output_free & ((chain_state == CHAIN_CELL)
                                            | ((chain_state == CHAIN_MREPORT) & measure_report_valid & ~measure_report_taken)
                                            | (chain_state == CHAIN_DROP));
  assign drop_to_output    = output_free & ~chain_to_output & drop_valid;

  always @(posedge clk) begin
    if (reset) begin
      chain_state          <= CHAIN_IDLE;
      cell_seen            <= 1'b0;
      done_seen            <= 1'b0;
      dropped_seen         <= 1'b0;
      search_request       <= 1'b0;
      update_request       <= 1'b0;
      record_request       <= 1'b0;
      combine_valid        <= 1'b0;
      measure_valid        <= 1'b0;
      measure_report_taken <= 1'b0;
    end else begin
      combine_valid        <= 1'b0;
      measure_valid        <= 1'b0;
      measure_report_taken <= 1'b0;

      if (admit_remove)
        record_request <= 1'b1;
      else if (record_done)
        record_request <= 1'b0;

      if (chain_state != CHAIN_IDLE) begin
        if (cell_event)
          cell_seen <= 1'b1;
        if (done_event)
          done_seen <= 1'b1;
        if (dropped_event)
          dropped_seen <= 1'b1;
      end

      case (chain_state)
        CHAIN_IDLE: begin
          cell_seen    <= 1'b0;
          done_seen    <= 1'b0;
          dropped_seen <= 1'b0;
          if (admit_remove)
            chain_state <= CHAIN_RUN;
        end

        CHAIN_RUN: begin
          if (dropped_event || dropped_seen)
            chain_state <= CHAIN_DROP;
          else if (block_event && (cell_seen || cell_event)) begin
            search_request <= 1'b1;
            chain_state    <= CHAIN_SEARCH;
          end else if (done_event || done_seen)
            chain_state <= CHAIN_IDLE;
        end

        CHAIN_SEARCH: begin
          if (search_done) begin
            search_request <= 1'b0;
            chain_state    <= CHAIN_SLOT;
          end
        end

        CHAIN_SLOT: begin
          if (slot_combine || slot_start) begin
            update_request <= entry_exists;
            chain_state    <= entry_exists ? CHAIN_UPDATE : CHAIN_COMBINE;
          end
        end

        CHAIN_UPDATE: begin
          if (update_done) begin
            update_request <= 1'b0;
            chain_state    <= CHAIN_COMBINE;
          end
        end

        CHAIN_COMBINE: begin
          combine_valid <= 1'b1;
          chain_state   <= CHAIN_CELL;
        end

        CHAIN_CELL: begin
          if (output_free)
            chain_state <= entry_exists ? CHAIN_MEASURE : CHAIN_END;
        end

        CHAIN_MEASURE: begin
          measure_valid <= 1'b1;
          chain_state   <= CHAIN_MREPORT;
        end

        CHAIN_MREPORT: begin
          if (chain_to_output) begin
            measure_report_taken <= 1'b1;
            chain_state          <= CHAIN_END;
          end
        end

        CHAIN_END: begin
          if (dropped_event || dropped_seen)
            chain_state <= CHAIN_DROP;
          else if (done_event || done_seen)
            chain_state <= CHAIN_IDLE;
        end

        default: begin
          if (output_free)
            chain_state <= CHAIN_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Report output and counters
  // ==========================================================================
  wire [1:0] drops_now;
  reg  [1:0] drops_counted;

  assign drops_now = {1'b0, drop_load} + {1'b0, lost_peak}
                   + {1'b0, (chain_state == CHAIN_DROP) & output_free};

  always @(posedge clk) begin
    if (reset) begin
      report_request   <= 1'b0;
      report_word      <= 64'd0;
      admit_drop_count <= 16'd0;
      drops_counted    <= 2'd0;
    end else begin
      if (report_taken)
        report_request <= 1'b0;
      else if (chain_to_output) begin
        report_request <= 1'b1;
        case (chain_state)
          CHAIN_CELL:    report_word <= cell_report;
          CHAIN_MREPORT: report_word <= measure_report_word;
          default:       report_word <= chain_drop_report;
        endcase
      end else if (drop_to_output) begin
        report_request <= 1'b1;
        report_word    <= {4'h3, drop_fields, 26'd0};
      end
      drops_counted    <= drops_now;
      admit_drop_count <= admit_drop_count + {14'd0, drops_counted};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge clk) begin
    if (!reset && cell_list_done)
      assert (cell_list_request);
  end

endmodule
