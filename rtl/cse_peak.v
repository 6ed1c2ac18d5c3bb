// ============================================================================
// cse_peak.v : window metrics, best hypothesis and candidate records
// ============================================================================
module cse_peak (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         quarter_phase,

  // Sample writes, for the latency check
  input  wire         write_valid,
  input  wire [11:0]  write_index,

  // Drain port
  input  wire         result_valid,
  input  wire         result_group,
  input  wire [11:0]  result_end_index,
  output reg  [2:0]   result_select,
  input  wire [191:0] result_data,
  output reg          result_taken,

  // Scheduler
  input  wire [47:0]  peak_threshold,
  input  wire [14:0]  peak_mask,
  input  wire [11:0]  array_next_end,
  output reg  [11:0]  window_next_end,
  output reg          peak_valid,
  output reg  [33:0]  peak_record,
  output reg  [8:0]   peak_address,

  // Candidate window
  input  wire         candidate_request,
  input  wire [8:0]   candidate_address,
  output reg          candidate_done,
  output reg  [33:0]  candidate_read_data
);

  // ==========================================================================
  // Drain control
  // ==========================================================================
  reg         draining;
  reg         batch_valid;
  reg  [2:0]  batch;
  reg         busy;
  reg  [47:0] threshold;
  reg  [15:0] mask;
  reg         window_group;
  reg  [11:0] window_end;
  wire        drain_start;

  assign drain_start = result_valid & ~draining & ~result_taken;

  always @(posedge clk) begin
    if (reset) begin
      draining      <= 1'b0;
      result_select <= 3'd0;
      result_taken  <= 1'b0;
      batch_valid   <= 1'b0;
      batch         <= 3'd0;
      threshold     <= 48'd0;
      mask          <= 16'd0;
      window_group  <= 1'b0;
      window_end    <= 12'd0;
    end else begin
      result_taken <= 1'b0;
      batch_valid  <= drain_start | draining;
      batch        <= result_select;
      if (drain_start) begin
        draining      <= 1'b1;
        result_select <= 3'd1;
        threshold     <= peak_threshold;
        mask          <= {1'b0, peak_mask};
        window_group  <= result_group;
        window_end    <= result_end_index;
      end else if (draining) begin
        result_select <= result_select + 3'd1;
        if (result_select == 3'd7) begin
          draining     <= 1'b0;
          result_taken <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Datapath clock
  // ==========================================================================
  wire data_clk;

  cse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (result_valid | busy | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // ==========================================================================
  // Stage 1: batch registers
  // ==========================================================================
  reg [191:0] batch_data;

  always @(posedge data_clk) begin
    if (reset)
      batch_data <= 192'd0;
    else
      batch_data <= result_data;
  end

  // ==========================================================================
  // Stage 2: absolute values
  // ==========================================================================
  // |-2^23| is 2^23, which fits the 24-bit unsigned result.
  reg  [191:0] absolute;
  reg          absolute_valid;
  reg  [2:0]   absolute_batch;
  wire [191:0] negated;

  genvar part;
  generate
    for (part = 0; part < 8; part = part + 1) begin : g_absolute
      assign negated[24*part +: 24] = batch_data[24*part+23] ? (~batch_data[24*part +: 24] + 24'd1)
                                                              : batch_data[24*part +: 24];
    end
  endgenerate

  always @(posedge data_clk) begin
    if (reset) begin
      absolute       <= 192'd0;
      absolute_valid <= 1'b0;
      absolute_batch <= 3'd0;
    end else begin
      absolute       <= negated;
      absolute_valid <= batch_valid;
      absolute_batch <= batch;
    end
  end

  // ==========================================================================
  // Stage 3: lane magnitudes
  // ==========================================================================
  // Both orders of max + min/2 are formed beside the comparison, which then
  // picks one, so the comparison and the adder run in parallel.
  reg  [95:0] magnitude;
  reg         magnitude_valid;
  reg  [2:0]  magnitude_batch;
  wire [95:0] magnitude_next;

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_magnitude
      wire [23:0] value_i;
      wire [23:0] value_q;
      wire [23:0] sum_i_major;
      wire [23:0] sum_q_major;

      assign value_i     = absolute[48*part +: 24];
      assign value_q     = absolute[48*part+24 +: 24];
      assign sum_i_major = value_i + {1'b0, value_q[23:1]};
      assign sum_q_major = value_q + {1'b0, value_i[23:1]};

      assign magnitude_next[24*part +: 24] = (value_i >= value_q) ? sum_i_major : sum_q_major;
    end
  endgenerate

  always @(posedge data_clk) begin
    if (reset) begin
      magnitude       <= 96'd0;
      magnitude_valid <= 1'b0;
      magnitude_batch <= 3'd0;
    end else begin
      magnitude       <= magnitude_next;
      magnitude_valid <= absolute_valid;
      magnitude_batch <= absolute_batch;
    end
  end

  // ==========================================================================
  // Stage 4: antenna sums, metrics and thresholds
  // ==========================================================================
  reg  [31:0] metric;
  reg  [1:0]  saturated;
  reg  [1:0]  enabled;
  reg  [15:0] limit_even;
  reg  [15:0] limit_odd;
  reg         metric_valid;
  reg  [2:0]  metric_batch;
  wire [24:0] sum_even;
  wire [24:0] sum_odd;
  wire [3:0]  hypothesis_even;
  wire [3:0]  hypothesis_odd;
  wire [15:0] threshold_0;
  wire [15:0] threshold_1;
  wire [15:0] threshold_2;

  assign sum_even        = {1'b0, magnitude[23:0]} + {1'b0, magnitude[47:24]};
  assign sum_odd         = {1'b0, magnitude[71:48]} + {1'b0, magnitude[95:72]};
  assign hypothesis_even = {magnitude_batch, 1'b0};
  assign hypothesis_odd  = {magnitude_batch, 1'b1};
  assign threshold_0     = threshold[15:0];
  assign threshold_1     = threshold[31:16];
  assign threshold_2     = threshold[47:32];

  // Primary sequence of each lane pair: hypotheses 0 to 4, 5 to 9 and
  // 10 to 14 are batches 0 to 2, 2 to 4 and 5 to 7, split within batch 2.
  always @(posedge data_clk) begin
    if (reset) begin
      limit_even <= 16'd0;
      limit_odd  <= 16'd0;
    end else begin
      if (magnitude_batch <= 3'd2)
        limit_even <= threshold_0;
      else if (magnitude_batch <= 3'd4)
        limit_even <= threshold_1;
      else
        limit_even <= threshold_2;
      if (magnitude_batch <= 3'd1)
        limit_odd <= threshold_0;
      else if (magnitude_batch <= 3'd4)
        limit_odd <= threshold_1;
      else
        limit_odd <= threshold_2;
    end
  end

  // Batch 7 holds hypothesis 14 and two empty lanes.
  always @(posedge data_clk) begin
    if (reset) begin
      metric       <= 32'd0;
      saturated    <= 2'd0;
      enabled      <= 2'd0;
      metric_valid <= 1'b0;
      metric_batch <= 3'd0;
    end else begin
      metric[15:0]  <= sum_even[24] ? 16'hFFFF : sum_even[23:8];
      metric[31:16] <= sum_odd[24] ? 16'hFFFF : sum_odd[23:8];
      saturated     <= {sum_odd[24], sum_even[24]};
      enabled[0]    <= magnitude_valid & mask[hypothesis_even];
      enabled[1]    <= magnitude_valid & (magnitude_batch != 3'd7) & mask[hypothesis_odd];
      metric_valid  <= magnitude_valid;
      metric_batch  <= magnitude_batch;
    end
  end

  // ==========================================================================
  // Stage 5: best hypothesis above its threshold
  // ==========================================================================
  // Five comparisons in parallel. Only a hypothesis above the threshold of
  // its own primary sequence takes part. A later hypothesis replaces an
  // earlier one only when strictly greater, so the lowest wins a tie.
  reg  [15:0] best_metric;
  reg  [3:0]  best_hypothesis;
  reg         best_saturated;
  reg         best_found;
  reg         record_ready;
  wire [15:0] metric_even;
  wire [15:0] metric_odd;
  wire        above_even;
  wire        above_odd;
  wire        even_over_best;
  wire        odd_over_best;
  wire        odd_over_even;
  wire        take_odd;
  wire        take_even;
  wire        first_batch;
  wire        best_known;

  assign metric_even    = metric[15:0];
  assign metric_odd     = metric[31:16];
  assign above_even     = enabled[0] & (metric_even > limit_even);
  assign above_odd      = enabled[1] & (metric_odd > limit_odd);
  assign first_batch    = metric_valid & (metric_batch == 3'd0);
  assign best_known     = best_found & ~first_batch;
  assign even_over_best = metric_even > best_metric;
  assign odd_over_best  = metric_odd > best_metric;
  assign odd_over_even  = metric_odd > metric_even;
  assign take_odd       = above_odd & (~best_known | odd_over_best) & (~above_even | odd_over_even);
  assign take_even      = above_even & (~best_known | even_over_best) & ~take_odd;

  always @(posedge data_clk) begin
    if (reset) begin
      best_metric     <= 16'd0;
      best_hypothesis <= 4'd0;
      best_saturated  <= 1'b0;
      best_found      <= 1'b0;
      record_ready    <= 1'b0;
    end else begin
      record_ready <= metric_valid & (metric_batch == 3'd7);
      if (metric_valid) begin
        if (first_batch)
          best_found <= above_even | above_odd;
        else
          best_found <= best_found | above_even | above_odd;
        if (take_odd) begin
          best_metric     <= metric_odd;
          best_hypothesis <= {metric_batch, 1'b1};
          best_saturated  <= saturated[1];
        end else if (take_even) begin
          best_metric     <= metric_even;
          best_hypothesis <= {metric_batch, 1'b0};
          best_saturated  <= saturated[0];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else
      busy <= result_valid | batch_valid | absolute_valid | magnitude_valid | metric_valid;
  end

  // ==========================================================================
  // Candidate memory
  // ==========================================================================
  reg  [7:0]  pointer_a;
  reg  [7:0]  pointer_b;
  wire        candidate_write;
  wire [33:0] record;
  wire [7:0]  write_pointer;

  assign candidate_write = record_ready & best_found;
  assign record          = {window_group, best_saturated, best_hypothesis, window_end, best_metric};
  assign write_pointer   = window_group ? pointer_b : pointer_a;

  // Candidate window reads take cycles without a write.
  localparam READ_IDLE     = 2'd0;
  localparam READ_CAPTURE  = 2'd1;
  localparam READ_COMPLETE = 2'd2;
  localparam READ_DONE     = 2'd3;

  reg  [1:0]  read_state;
  reg         read_bank;
  wire        read_now;
  wire [33:0] bank_data_a;
  wire [33:0] bank_data_b;

  assign read_now = (read_state == READ_IDLE) & candidate_request & ~candidate_write;

  cse_sram_256x34 u_bank_a (
    .clk        (clk),
    .enable     ((candidate_write & ~window_group) | (read_now & ~candidate_address[8])),
    .write      (candidate_write),
    .address    (candidate_write ? pointer_a : candidate_address[7:0]),
    .write_data (record),
    .read_data  (bank_data_a)
  );

  cse_sram_256x34 u_bank_b (
    .clk        (clk),
    .enable     ((candidate_write & window_group) | (read_now & candidate_address[8])),
    .write      (candidate_write),
    .address    (candidate_write ? pointer_b : candidate_address[7:0]),
    .write_data (record),
    .read_data  (bank_data_b)
  );

  always @(posedge clk) begin
    if (reset) begin
      pointer_a <= 8'd0;
      pointer_b <= 8'd0;
    end else if (candidate_write) begin
      if (window_group)
        pointer_b <= pointer_b + 8'd1;
      else
        pointer_a <= pointer_a + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      read_state     <= READ_IDLE;
      read_bank      <= 1'b0;
      candidate_done <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_now) begin
            read_bank  <= candidate_address[8];
            read_state <= READ_CAPTURE;
          end
        end
        READ_CAPTURE: begin
          read_state <= READ_COMPLETE;
        end
        READ_COMPLETE: begin
          if (quarter_phase) begin
            candidate_done <= 1'b1;
            read_state     <= READ_DONE;
          end
        end
        default: begin
          if (quarter_phase) begin
            candidate_done <= 1'b0;
            read_state     <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // The read data changes only while candidate_done is low.
  always @(posedge clk) begin
    if (reset)
      candidate_read_data <= 34'd0;
    else if (read_state == READ_CAPTURE)
      candidate_read_data <= read_bank ? bank_data_b : bank_data_a;
  end

  // ==========================================================================
  // Peak event
  // ==========================================================================
  // A record waits here for the next quarter edge. A later record replaces
  // one that is still waiting.
  reg         event_pending;
  reg  [33:0] event_record;
  reg  [8:0]  event_address;

  always @(posedge clk) begin
    if (reset) begin
      event_pending <= 1'b0;
      event_record  <= 34'd0;
      event_address <= 9'd0;
      peak_valid    <= 1'b0;
      peak_record   <= 34'd0;
      peak_address  <= 9'd0;
    end else begin
      if (candidate_write) begin
        event_record  <= record;
        event_address <= {window_group, write_pointer};
      end
      if (quarter_phase) begin
        peak_valid    <= event_pending | candidate_write;
        event_pending <= 1'b0;
        if (candidate_write) begin
          peak_record  <= record;
          peak_address <= {window_group, write_pointer};
        end else if (event_pending) begin
          peak_record  <= event_record;
          peak_address <= event_address;
        end
      end else if (candidate_write) begin
        event_pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Next window end
  // ==========================================================================
  // The scheduler forms the thresholds for the window that ends next, and
  // takes this copy at quarter edges only.
  always @(posedge clk) begin
    if (reset)
      window_next_end <= 12'd0;
    else if (quarter_phase)
      window_next_end <= array_next_end;
  end

  // ==========================================================================
  // Latency check
  // ==========================================================================
  // Write times of the last four samples, by index bits 1:0. A window that
  // ended three cycles after its last sample's write ended on time, and its
  // peak must be captured within 24 cycles of that write. Its drain starts
  // in the fourth cycle after the write cycle.
  reg  [9:0]  cycle;
  reg  [39:0] write_time;
  reg  [47:0] write_number;
  reg  [9:0]  window_time;
  reg         window_on_time;
  reg  [9:0]  record_time;
  reg         record_on_time;
  reg  [9:0]  event_time;
  reg         event_on_time;
  reg  [9:0]  peak_time;
  reg         peak_on_time;
  wire [9:0]  end_time;
  wire [9:0]  window_age;
  wire [9:0]  capture_age;

  assign end_time    = write_time[10*result_end_index[1:0] +: 10];
  assign window_age  = cycle - end_time;
  assign capture_age = cycle - peak_time;

  always @(posedge clk) begin
    if (reset) begin
      cycle          <= 10'd0;
      write_time     <= 40'd0;
      write_number   <= 48'd0;
      window_time    <= 10'd0;
      window_on_time <= 1'b0;
      record_time    <= 10'd0;
      record_on_time <= 1'b0;
      event_time     <= 10'd0;
      event_on_time  <= 1'b0;
      peak_time      <= 10'd0;
      peak_on_time   <= 1'b0;
    end else begin
      cycle <= cycle + 10'd1;
      if (write_valid) begin
        write_time[10*write_index[1:0] +: 10]   <= cycle;
        write_number[12*write_index[1:0] +: 12] <= write_index;
      end
      if (drain_start) begin
        window_time    <= end_time;
        window_on_time <= (write_number[12*result_end_index[1:0] +: 12] == result_end_index)
                        & (window_age == 10'd4);
      end
      if (metric_valid && metric_batch == 3'd7) begin
        record_time    <= window_time;
        record_on_time <= window_on_time;
      end
      if (candidate_write && !quarter_phase) begin
        event_time    <= record_time;
        event_on_time <= record_on_time;
      end
      if (quarter_phase) begin
        if (candidate_write) begin
          peak_time    <= record_time;
          peak_on_time <= record_on_time;
        end else if (event_pending) begin
          peak_time    <= event_time;
          peak_on_time <= event_on_time;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (quarter_phase && peak_valid && peak_on_time)
        assert (capture_age <= 10'd24);
    end
  end

endmodule
