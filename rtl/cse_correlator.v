// ============================================================================
// cse_correlator.v : correlator array, two groups of 32 lanes
// ============================================================================
module cse_correlator (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         half_phase,
  input  wire         quarter_phase,

  // Search control
  input  wire         search_enable,
  output reg          search_running,
  input  wire         write_next_valid,
  input  wire [1:0]   write_next_bank,
  output reg  [11:0]  array_next_end,

  // Sample buffer reads
  output reg          a_read,
  output reg  [11:0]  a_index,
  input  wire [63:0]  a_data,
  output reg          b_read,
  output reg  [11:0]  b_index,
  input  wire [63:0]  b_data,
  output reg          e_read,
  output reg  [11:0]  e_index,
  input  wire [63:0]  e_data,

  // Replica window
  input  wire         replica_request,
  input  wire         replica_write,
  input  wire [7:0]   replica_address,
  input  wire [29:0]  replica_write_data,
  output reg          replica_done,
  output reg          replica_refused,
  output reg  [29:0]  replica_read_data,

  // Estimator lanes
  input  wire         admit_valid,
  input  wire [11:0]  admit_end_index,
  input  wire [3:0]   admit_hypothesis,
  output reg          partial_valid,
  output wire [191:0] partial_data,

  // Drain port
  output reg          result_valid,
  output reg          result_group,
  output reg  [11:0]  result_end_index,
  input  wire [2:0]   result_select,
  output wire [191:0] result_data,
  input  wire         result_taken
);

  localparam SEARCH_LANES = 30;
  localparam DELAY_ROWS   = 127;

  // ==========================================================================
  // Announced samples
  // ==========================================================================
  // announced is the newest sample whose write has been announced in an
  // earlier cycle, so it can be read from the next cycle on. A sample
  // announced in this cycle is written in the next one and forwarded.
  reg  [11:0] announced;
  reg         primed;
  wire [11:0] newest_next;

  assign newest_next = announced + 12'd1;

  always @(posedge clk) begin
    if (reset) begin
      announced <= 12'hFFF;
      primed    <= 1'b0;
    end else if (write_next_valid) begin
      announced <= newest_next;
      if (newest_next == 12'd254)
        primed <= 1'b1;
    end
  end

  // ==========================================================================
  // Sweep state
  // ==========================================================================
  reg         sweep_active;
  reg         searching;
  reg  [7:0]  tap;
  reg  [11:0] end_a;
  reg  [11:0] end_b;
  reg  [11:0] read_a;
  reg  [11:0] read_b;
  reg         real_a;
  reg         real_b;

  // lag_a and lag_b are announced - read_a and announced - read_b, kept as
  // registers so that the step decision compares no index.
  reg  [11:0] lag_a;
  reg  [11:0] lag_b;

  // Estimator job
  reg         job_pending;
  reg         job_active;
  reg         job_group;
  reg  [11:0] job_end;
  reg  [3:0]  job_hypothesis;
  reg  [11:0] read_e;
  wire        admission;

  assign admission = admit_valid & quarter_phase;

  // ==========================================================================
  // Step decision
  // ==========================================================================
  wire        behind_a;
  wire        behind_b;
  wire        ready_a;
  wire        ready_b;
  wire        forward_a;
  wire        forward_b;
  wire [11:0] job_gap_a;
  wire [11:0] job_gap_b;
  wire        job_start;
  wire        job_step;
  wire [7:0]  job_tap;
  wire [11:0] job_first;
  wire [11:0] read_e_step;
  wire        clash;
  wire        step;
  wire        searching_now;
  wire        last_a;
  wire        last_b;

  assign behind_a  = (lag_a == 12'hFFF);
  assign behind_b  = (lag_b == 12'hFFF);
  assign forward_a = real_a & write_next_valid & behind_a;
  assign forward_b = real_b & write_next_valid & behind_b;
  assign ready_a   = ~real_a | ~lag_a[11] | forward_a;
  assign ready_b   = ~real_b | ~lag_b[11] | forward_b;

  assign last_a    = (tap == 8'd255);
  assign last_b    = (tap == 8'd127);

  // The job starts at tap 0 of a window of its group whose end differs
  // from the candidate's by 2 modulo 4, which puts it two banks away.
  assign job_gap_a   = end_a - job_end;
  assign job_gap_b   = end_b - job_end;
  assign job_start   = job_pending & ~admission
                     & ((~job_group & (tap == 8'd0) & (job_gap_a[1:0] == 2'd2))
                      | (job_group & (tap == 8'd128) & (job_gap_b[1:0] == 2'd2)));
  assign job_step    = (job_active & ~admission) | job_start;
  assign job_tap     = job_group ? (tap ^ 8'h80) : tap;
  assign job_first   = job_end - 12'd255;
  assign read_e_step = job_start ? job_first : read_e;

  assign clash = write_next_valid
               & ((real_a & ~forward_a & (read_a[1:0] == write_next_bank))
                | (real_b & ~forward_b & (read_b[1:0] == write_next_bank))
                | (job_step & (read_e_step[1:0] == write_next_bank)));

  assign step          = sweep_active & ready_a & ready_b & ~clash;
  assign searching_now = searching & search_enable;

  // ==========================================================================
  // Lag update
  // ==========================================================================
  // The announced index moves up with write_next_valid, and a step moves
  // the read index up by one, or back by 253 at the end of a window.
  wire [11:0] announced_next;
  wire [11:0] lag_hold_a;
  wire [11:0] lag_hold_b;
  wire [11:0] lag_step_a;
  wire [11:0] lag_step_b;

  assign announced_next = announced + {11'd0, write_next_valid};
  assign lag_hold_a     = lag_a + {11'd0, write_next_valid};
  assign lag_hold_b     = lag_b + {11'd0, write_next_valid};
  assign lag_step_a     = last_a ? lag_hold_a + 12'd253 : lag_hold_a - 12'd1;
  assign lag_step_b     = last_b ? lag_hold_b + 12'd253 : lag_hold_b - 12'd1;

  // ==========================================================================
  // Start and stop
  // ==========================================================================
  wire        start;
  wire        stop;
  wire        pipeline_busy;
  wire [11:0] first_end;
  wire [11:0] first_even;

  // A new sweep waits until the last one has left the pipeline, so that
  // its window ends cannot meet the new sweep's state.
  assign start      = ~sweep_active & ~pipeline_busy & (search_enable | job_pending);
  assign stop       = sweep_active & ~searching_now & ~real_a & ~real_b & ~job_pending & ~job_active;
  assign first_end  = primed ? newest_next : 12'd255;
  assign first_even = {first_end[11:1], 1'b0};

  always @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      searching    <= 1'b0;
      tap          <= 8'd0;
      end_a        <= 12'd0;
      end_b        <= 12'd0;
      read_a       <= 12'd0;
      read_b       <= 12'd0;
      real_a       <= 1'b0;
      real_b       <= 1'b0;
      lag_a        <= 12'd0;
      lag_b        <= 12'd0;
    end else if (start) begin
      sweep_active <= 1'b1;
      searching    <= search_enable;
      tap          <= 8'd0;
      end_a        <= first_even;
      end_b        <= first_even - 12'd1;
      read_a       <= first_even - 12'd255;
      read_b       <= first_even - 12'd128;
      real_a       <= search_enable & ~first_end[0];
      real_b       <= 1'b0;
      lag_a        <= announced_next - (first_even - 12'd255);
      lag_b        <= announced_next - (first_even - 12'd128);
    end else begin
      searching <= searching_now;
      if (stop)
        sweep_active <= 1'b0;
      lag_a <= step ? lag_step_a : lag_hold_a;
      lag_b <= step ? lag_step_b : lag_hold_b;
      if (step) begin
        tap <= tap + 8'd1;
        if (last_a) begin
          end_a  <= end_a + 12'd2;
          read_a <= read_a - 12'd253;
          real_a <= searching_now;
        end else begin
          read_a <= read_a + 12'd1;
        end
        if (last_b) begin
          end_b  <= end_b + 12'd2;
          read_b <= read_b - 12'd253;
          real_b <= searching_now;
        end else begin
          read_b <= read_b + 12'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Estimator job control
  // ==========================================================================
  always @(posedge clk) begin
    if (reset) begin
      job_pending    <= 1'b0;
      job_active     <= 1'b0;
      job_group      <= 1'b0;
      job_end        <= 12'd0;
      job_hypothesis <= 4'd0;
      read_e         <= 12'd0;
    end else if (admission) begin
      job_pending    <= 1'b1;
      job_active     <= 1'b0;
      job_group      <= admit_end_index[0];
      job_end        <= admit_end_index;
      job_hypothesis <= admit_hypothesis;
    end else if (step && job_step) begin
      job_pending <= 1'b0;
      job_active  <= (job_tap != 8'd255);
      read_e      <= read_e_step + 12'd1;
    end
  end

  // ==========================================================================
  // Issue registers
  // ==========================================================================
  reg         issue_valid;
  reg  [7:0]  issue_tap;
  reg         issue_last_a;
  reg         issue_last_b;
  reg         issue_job_half;
  reg         issue_job_last;
  reg  [11:0] ending_a;
  reg  [11:0] ending_b;

  always @(posedge clk) begin
    if (reset) begin
      issue_valid    <= 1'b0;
      issue_tap      <= 8'd0;
      issue_last_a   <= 1'b0;
      issue_last_b   <= 1'b0;
      issue_job_half <= 1'b0;
      issue_job_last <= 1'b0;
      a_read         <= 1'b0;
      a_index        <= 12'd0;
      b_read         <= 1'b0;
      b_index        <= 12'd0;
      e_read         <= 1'b0;
      e_index        <= 12'd0;
      ending_a       <= 12'd0;
      ending_b       <= 12'd0;
    end else begin
      issue_valid    <= step;
      issue_tap      <= tap;
      issue_last_a   <= last_a;
      issue_last_b   <= last_b;
      issue_job_half <= (job_tap == 8'd127);
      issue_job_last <= (job_tap == 8'd255);
      a_read         <= step & real_a;
      a_index        <= read_a;
      b_read         <= step & real_b;
      b_index        <= read_b;
      e_read         <= step & job_step;
      e_index        <= read_e_step;
      if (step && real_a && last_a)
        ending_a <= end_a;
      if (step && real_b && last_b)
        ending_b <= end_b;
    end
  end

  // ==========================================================================
  // Replica memory
  // ==========================================================================
  localparam RING_IDLE     = 2'd0;
  localparam RING_CAPTURE  = 2'd1;
  localparam RING_COMPLETE = 2'd2;
  localparam RING_DONE     = 2'd3;

  reg  [1:0]  ring_state;
  reg         ring_refuse;
  wire        ring_locked;
  wire        ring_serve;
  wire        ring_access;
  wire [31:0] replica_word;

  assign ring_locked = sweep_active | search_enable | job_pending;
  assign ring_serve  = (ring_state == RING_IDLE) & replica_request & ~issue_valid;
  assign ring_access = ring_serve & ~(replica_write & ring_locked);

  cse_sram_256x32 u_replica (
    .clk        (clk),
    .enable     (issue_valid | ring_access),
    .write      (ring_access & replica_write),
    .address    (issue_valid ? issue_tap : replica_address),
    .write_data ({2'b00, replica_write_data}),
    .read_data  (replica_word)
  );

  always @(posedge clk) begin
    if (reset) begin
      ring_state      <= RING_IDLE;
      ring_refuse     <= 1'b0;
      replica_done    <= 1'b0;
      replica_refused <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (ring_serve) begin
            ring_refuse <= replica_write & ring_locked;
            if (replica_write)
              ring_state <= RING_COMPLETE;
            else
              ring_state <= RING_CAPTURE;
          end
        end
        RING_CAPTURE: begin
          ring_state <= RING_COMPLETE;
        end
        RING_COMPLETE: begin
          if (quarter_phase) begin
            replica_done    <= 1'b1;
            replica_refused <= ring_refuse;
            ring_state      <= RING_DONE;
          end
        end
        default: begin
          if (quarter_phase) begin
            replica_done    <= 1'b0;
            replica_refused <= 1'b0;
            ring_state      <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // The read data changes only while replica_done is low.
  always @(posedge clk) begin
    if (reset)
      replica_read_data <= 30'd0;
    else if (ring_state == RING_CAPTURE)
      replica_read_data <= replica_word[29:0];
  end

  // ==========================================================================
  // Fetch stage
  // ==========================================================================
  reg         fetch_valid;
  reg         fetch_a;
  reg         fetch_b;
  reg         fetch_job;
  reg         fetch_last_a;
  reg         fetch_last_b;
  reg         fetch_job_half;
  reg         fetch_job_last;

  always @(posedge clk) begin
    if (reset) begin
      fetch_valid    <= 1'b0;
      fetch_a        <= 1'b0;
      fetch_b        <= 1'b0;
      fetch_job      <= 1'b0;
      fetch_last_a   <= 1'b0;
      fetch_last_b   <= 1'b0;
      fetch_job_half <= 1'b0;
      fetch_job_last <= 1'b0;
    end else begin
      fetch_valid    <= issue_valid;
      fetch_a        <= a_read;
      fetch_b        <= b_read;
      fetch_job      <= e_read & ~admission;
      fetch_last_a   <= a_read & issue_last_a;
      fetch_last_b   <= b_read & issue_last_b;
      fetch_job_half <= issue_job_half;
      fetch_job_last <= issue_job_last;
    end
  end

  // Sample and replica registers, loaded at every step. They carry SRAM
  // data and take no reset. The group samples are registered in each lane
  // block below.
  wire        fetch_clk;
  wire [59:0] sample_a;
  wire [59:0] sample_b;
  reg  [59:0] sample_e;
  reg  [29:0] replica_a;
  reg  [29:0] replica_b;
  reg  [6:0]  delay_pointer;
  wire [29:0] delay_out;

  cse_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  assign sample_a = {a_data[63:49], a_data[47:33], a_data[31:17], a_data[15:1]};
  assign sample_b = {b_data[63:49], b_data[47:33], b_data[31:17], b_data[15:1]};

  always @(posedge fetch_clk) begin
    sample_e  <= {e_data[63:49], e_data[47:33], e_data[31:17], e_data[15:1]};
    replica_a <= replica_word[29:0];
    replica_b <= delay_out;
  end

  // ==========================================================================
  // Replica delay
  // ==========================================================================
  // 127 rows and replica_a make 128 steps. The row at the pointer is read
  // into replica_b and overwritten with replica_a at the same edge.
  // The pointer never reaches 127. The padding row gives that code a
  // defined value in the multiplexer.
  wire [30*DELAY_ROWS+29:0] delay_rows;

  assign delay_rows[30*DELAY_ROWS +: 30] = 30'd0;
  assign delay_out                       = delay_rows[delay_pointer*30 +: 30];

  always @(posedge clk) begin
    if (reset)
      delay_pointer <= 7'd0;
    else if (fetch_valid)
      delay_pointer <= (delay_pointer == DELAY_ROWS - 1) ? 7'd0 : delay_pointer + 7'd1;
  end

  genvar row;
  generate
    for (row = 0; row < DELAY_ROWS; row = row + 1) begin : g_delay
      wire       row_clk;
      reg [29:0] row_word;

      cse_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (fetch_valid & (delay_pointer == row)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        row_word <= replica_a;
      end

      assign delay_rows[row*30 +: 30] = row_word;
    end
  endgenerate

  // ==========================================================================
  // Lane stage control
  // ==========================================================================
  reg         lane_a;
  reg         lane_b;
  reg         lane_job;
  reg         lane_last_a;
  reg         lane_last_b;
  reg         lane_job_half;
  reg         lane_job_last;

  always @(posedge clk) begin
    if (reset) begin
      lane_a        <= 1'b0;
      lane_b        <= 1'b0;
      lane_job      <= 1'b0;
      lane_last_a   <= 1'b0;
      lane_last_b   <= 1'b0;
      lane_job_half <= 1'b0;
      lane_job_last <= 1'b0;
    end else begin
      lane_a        <= fetch_a;
      lane_b        <= fetch_b;
      lane_job      <= fetch_job & ~admission;
      lane_last_a   <= fetch_last_a;
      lane_last_b   <= fetch_last_b;
      lane_job_half <= fetch_job_half;
      lane_job_last <= fetch_job_last;
    end
  end

  // ==========================================================================
  // Search lanes
  // ==========================================================================
  wire [48*SEARCH_LANES-1:0] results_a;
  wire [48*SEARCH_LANES-1:0] results_b;
  wire                       result_clk_a;
  wire                       result_clk_b;

  cse_clock_gate u_result_gate_a (
    .clk         (clk),
    .enable      ((lane_a & lane_last_a) | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk_a)
  );

  cse_clock_gate u_result_gate_b (
    .clk         (clk),
    .enable      ((lane_b & lane_last_b) | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk_b)
  );

  // The group samples are registered once for each block of eight lanes,
  // and every lane registers its own two sign bits, so that no register
  // in front of the one-cycle accumulate drives more than one lane block.
  genvar block;
  genvar lane;
  generate
    for (block = 0; block < 4; block = block + 1) begin : g_block
      wire       block_clk_a;
      wire       block_clk_b;
      reg [59:0] block_sample_a;
      reg [59:0] block_sample_b;

      always @(posedge fetch_clk) begin
        block_sample_a <= sample_a;
        block_sample_b <= sample_b;
      end

      cse_clock_gate u_block_gate_a (
        .clk         (clk),
        .enable      (lane_a | reset),
        .test_enable (scan_en),
        .gated_clk   (block_clk_a)
      );

      cse_clock_gate u_block_gate_b (
        .clk         (clk),
        .enable      (lane_b | reset),
        .test_enable (scan_en),
        .gated_clk   (block_clk_b)
      );

      for (lane = 8 * block; lane < 8 * block + 8 && lane < SEARCH_LANES; lane = lane + 1) begin : g_lane
        reg [1:0] signs_a;
        reg [1:0] signs_b;

        always @(posedge fetch_clk) begin
          signs_a <= replica_word[2*(lane/2) +: 2];
          signs_b <= delay_out[2*(lane/2) +: 2];
        end

        cse_corr_lane u_lane_a (
          .clk           (block_clk_a),
          .result_clk    (result_clk_a),
          .reset         (reset),
          .clear         (lane_last_a),
          .sample_i      (block_sample_a[30*(lane%2) +: 15]),
          .sample_q      (block_sample_a[30*(lane%2)+15 +: 15]),
          .sign_i        (signs_a[0]),
          .sign_q        (signs_a[1]),
          .accumulator_i (),
          .accumulator_q (),
          .result_i      (results_a[48*lane +: 24]),
          .result_q      (results_a[48*lane+24 +: 24])
        );

        cse_corr_lane u_lane_b (
          .clk           (block_clk_b),
          .result_clk    (result_clk_b),
          .reset         (reset),
          .clear         (lane_last_b),
          .sample_i      (block_sample_b[30*(lane%2) +: 15]),
          .sample_q      (block_sample_b[30*(lane%2)+15 +: 15]),
          .sign_i        (signs_b[0]),
          .sign_q        (signs_b[1]),
          .accumulator_i (),
          .accumulator_q (),
          .result_i      (results_b[48*lane +: 24]),
          .result_q      (results_b[48*lane+24 +: 24])
        );
      end
    end
  endgenerate

  // ==========================================================================
  // Window end and drain port
  // ==========================================================================
  wire window_end_a;
  wire window_end_b;

  assign window_end_a  = lane_a & lane_last_a;
  assign window_end_b  = lane_b & lane_last_b;

  always @(posedge clk) begin
    if (reset) begin
      result_valid     <= 1'b0;
      result_group     <= 1'b0;
      result_end_index <= 12'd0;
    end else if (window_end_a) begin
      result_valid     <= 1'b1;
      result_group     <= 1'b0;
      result_end_index <= ending_a;
    end else if (window_end_b) begin
      result_valid     <= 1'b1;
      result_group     <= 1'b1;
      result_end_index <= ending_b;
    end else if (result_taken) begin
      result_valid     <= 1'b0;
    end
  end

  // Lanes 30 and 31 of a batch read as zero.
  wire [48*32-1:0] drain_a;
  wire [48*32-1:0] drain_b;

  assign drain_a     = {96'd0, results_a};
  assign drain_b     = {96'd0, results_b};
  assign result_data = result_group ? drain_b[192*result_select +: 192] : drain_a[192*result_select +: 192];

  // ==========================================================================
  // Next window end and running flag
  // ==========================================================================
  reg next_pending;

  always @(posedge clk) begin
    if (reset) begin
      next_pending   <= 1'b0;
      array_next_end <= 12'd0;
    end else if (start) begin
      next_pending   <= search_enable;
      array_next_end <= first_end;
    end else if (window_end_a) begin
      next_pending   <= real_b;
      array_next_end <= real_b ? ending_a + 12'd1 : newest_next;
    end else if (window_end_b) begin
      next_pending   <= real_a;
      array_next_end <= real_a ? ending_b + 12'd1 : newest_next;
    end else if (!next_pending) begin
      array_next_end <= newest_next;
    end
  end

  always @(posedge clk) begin
    if (reset)
      search_running <= 1'b0;
    else if (quarter_phase)
      search_running <= sweep_active | next_pending;
  end

  // ==========================================================================
  // Estimator lanes
  // ==========================================================================
  // The estimator stage is one cycle behind the group lanes, because the
  // hypothesis selection follows replica_a or replica_b.
  reg         job_clear;
  reg         job_lane;
  reg         job_lane_half;
  reg         job_lane_last;
  reg         job_done;
  reg  [59:0] job_sample;
  reg  [1:0]  job_signs;
  wire        job_stage_clk;
  wire [31:0] job_replica;

  // Hypothesis 15 does not exist and selects the two zero bits.
  assign job_replica = {2'b00, job_group ? replica_b : replica_a};

  always @(posedge clk) begin
    if (reset) begin
      job_clear     <= 1'b0;
      job_lane      <= 1'b0;
      job_lane_half <= 1'b0;
      job_lane_last <= 1'b0;
      job_done      <= 1'b0;
    end else begin
      job_clear     <= admission;
      job_lane      <= lane_job & ~admission;
      job_lane_half <= lane_job_half;
      job_lane_last <= lane_job_last;
      if (admission)
        job_done <= 1'b0;
      else if (job_lane && job_lane_last)
        job_done <= 1'b1;
    end
  end

  assign pipeline_busy = issue_valid | fetch_valid | lane_a | lane_b | lane_job | job_lane;

  cse_clock_gate u_job_stage_gate (
    .clk         (clk),
    .enable      (lane_job),
    .test_enable (scan_en),
    .gated_clk   (job_stage_clk)
  );

  always @(posedge job_stage_clk) begin
    job_sample <= sample_e;
    job_signs  <= {job_replica[2*job_hypothesis+1], job_replica[2*job_hypothesis]};
  end

  wire [191:0] partial_a;
  wire [191:0] partial_b;

  genvar group;
  genvar antenna;
  generate
    for (group = 0; group < 2; group = group + 1) begin : g_job_group
      wire job_clk;
      wire job_result_clk;

      cse_clock_gate u_job_gate (
        .clk         (clk),
        .enable      ((job_lane & (job_group == group)) | job_clear | reset),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
      );

      cse_clock_gate u_job_result_gate (
        .clk         (clk),
        .enable      ((job_lane & job_lane_half & (job_group == group)) | reset),
        .test_enable (scan_en),
        .gated_clk   (job_result_clk)
      );

      for (antenna = 0; antenna < 2; antenna = antenna + 1) begin : g_job_lane
        wire [23:0] first_i;
        wire [23:0] first_q;
        wire [23:0] second_i;
        wire [23:0] second_q;

        cse_corr_lane u_lane (
          .clk           (job_clk),
          .result_clk    (job_result_clk),
          .reset         (reset),
          .clear         (job_clear | job_lane_half),
          .sample_i      (job_sample[30*antenna +: 15]),
          .sample_q      (job_sample[30*antenna+15 +: 15]),
          .sign_i        (job_signs[0]),
          .sign_q        (job_signs[1]),
          .accumulator_i (second_i),
          .accumulator_q (second_q),
          .result_i      (first_i),
          .result_q      (first_q)
        );

        if (group == 0) begin : g_a
          assign partial_a[96*antenna +: 96] = {second_q, second_i, first_q, first_i};
        end else begin : g_b
          assign partial_b[96*antenna +: 96] = {second_q, second_i, first_q, first_i};
        end
      end
    end
  endgenerate

  assign partial_data = job_group ? partial_b : partial_a;

  always @(posedge clk) begin
    if (reset)
      partial_valid <= 1'b0;
    else if (admission)
      partial_valid <= 1'b0;
    else if (half_phase)
      partial_valid <= job_done;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // A window must end on time when the window before it did and its last
  // sample came at least 128 cycles after the sample before it.
  reg  [7:0]  announce_gap;
  reg  [31:0] gap_of_index;
  reg         previous_on_time;
  wire [7:0]  gap_a;
  wire [7:0]  gap_b;

  assign gap_a = gap_of_index[8*read_a[1:0] +: 8];
  assign gap_b = gap_of_index[8*read_b[1:0] +: 8];

  always @(posedge clk) begin
    if (reset) begin
      announce_gap     <= 8'd0;
      gap_of_index     <= 32'd0;
      previous_on_time <= 1'b0;
    end else begin
      if (write_next_valid) begin
        announce_gap <= 8'd1;
        gap_of_index[8*newest_next[1:0] +: 8] <= announce_gap;
      end else if (announce_gap != 8'hFF) begin
        announce_gap <= announce_gap + 8'd1;
      end
      if (start)
        previous_on_time <= 1'b0;
      else if (step && real_a && last_a)
        previous_on_time <= forward_a;
      else if (step && real_b && last_b)
        previous_on_time <= forward_b;
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (a_read && b_read)
        assert (a_index[1:0] != b_index[1:0]);
      if (a_read && e_read)
        assert (a_index[1:0] != e_index[1:0]);
      if (b_read && e_read)
        assert (b_index[1:0] != e_index[1:0]);
      if (window_end_a || window_end_b)
        assert (!result_valid || result_taken);
      if (step && real_a && last_a && previous_on_time && !forward_a)
        assert (gap_a < 8'd128);
      if (step && real_b && last_b && previous_on_time && !forward_b)
        assert (gap_b < 8'd128);
    end
  end

endmodule
