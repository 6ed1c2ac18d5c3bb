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
  // Local resets
  // ==========================================================================
  // The core reset reaches the array late, through a net of some 20,000
  // loads. The array registers it once for its control and once for each
  // lane and lane block below, and so enters and leaves reset one cycle
  // after the other core units. Its inputs are idle in the extra cycle,
  // because no sample is taken and no quarter edge falls in it.
  reg control_reset;

  always @(posedge clk) begin
    if (reset)
      control_reset <= 1'b1;
    else
      control_reset <= 1'b0;
  end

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
    if (control_reset) begin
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

  // last_a, last_b, first_a and first_b are tap == 255, 127, 0 and 128,
  // kept as registers because they select the read index updates.
  reg         last_a;
  reg         last_b;
  reg         first_a;
  reg         first_b;

  // Estimator job
  reg         job_pending;
  reg         job_active;
  reg         job_group;
  reg  [11:0] job_end;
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
  wire        job_half;
  wire        job_last;
  wire [11:0] job_first;
  wire [11:0] read_e_step;
  wire        clash;
  wire        step;
  wire        searching_now;

  assign behind_a  = (lag_a == 12'hFFF);
  assign behind_b  = (lag_b == 12'hFFF);
  assign forward_a = real_a & write_next_valid & behind_a;
  assign forward_b = real_b & write_next_valid & behind_b;
  assign ready_a   = ~real_a | ~lag_a[11] | forward_a;
  assign ready_b   = ~real_b | ~lag_b[11] | forward_b;

  // The job starts at tap 0 of a window of its group whose end differs
  // from the candidate's by 2 modulo 4, which puts it two banks away.
  assign job_gap_a   = end_a - job_end;
  assign job_gap_b   = end_b - job_end;
  assign job_start   = job_pending & ~admission
                     & ((~job_group & first_a & (job_gap_a[1:0] == 2'd2))
                      | (job_group & first_b & (job_gap_b[1:0] == 2'd2)));
  assign job_step    = (job_active & ~admission) | job_start;
  assign job_half    = job_group ? last_a : last_b;
  assign job_last    = job_group ? last_b : last_a;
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
  wire [11:0] first_lag_a;
  wire [11:0] first_lag_b;

  // A new sweep waits until the last one has left the pipeline, so that
  // its window ends cannot meet the new sweep's state.
  assign start      = ~sweep_active & ~pipeline_busy & (search_enable | job_pending);
  assign stop       = sweep_active & ~searching_now & ~real_a & ~real_b & ~job_pending & ~job_active;
  assign first_end  = primed ? newest_next : 12'd255;
  assign first_even = {first_end[11:1], 1'b0};

  // First lags, announced_next - (first_even - 255) and announced_next -
  // (first_even - 128), reduced so that no adders are chained. Once primed,
  // first_even is announced or announced + 1.
  assign first_lag_a = primed ? 12'd255 + {11'd0, write_next_valid} - {11'd0, announced[0]} : announced_next + 12'd1;
  assign first_lag_b = primed ? 12'd128 + {11'd0, write_next_valid} - {11'd0, announced[0]} : announced_next - 12'd126;

  always @(posedge clk) begin
    if (control_reset) begin
      sweep_active <= 1'b0;
      searching    <= 1'b0;
      tap          <= 8'd0;
      last_a       <= 1'b0;
      last_b       <= 1'b0;
      first_a      <= 1'b1;
      first_b      <= 1'b0;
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
      last_a       <= 1'b0;
      last_b       <= 1'b0;
      first_a      <= 1'b1;
      first_b      <= 1'b0;
      end_a        <= first_even;
      end_b        <= first_even - 12'd1;
      read_a       <= first_even - 12'd255;
      read_b       <= first_even - 12'd128;
      real_a       <= search_enable & ~first_end[0];
      real_b       <= 1'b0;
      lag_a        <= first_lag_a;
      lag_b        <= first_lag_b;
    end else begin
      searching <= searching_now;
      if (stop)
        sweep_active <= 1'b0;
      lag_a <= step ? lag_step_a : lag_hold_a;
      lag_b <= step ? lag_step_b : lag_hold_b;
      if (step) begin
        tap    <= tap + 8'd1;
        last_a  <= (tap == 8'd254);
        last_b  <= (tap == 8'd126);
        first_a <= last_a;
        first_b <= last_b;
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
  // The admitted candidate is held behind its own clock gate, so that the
  // reset meets only the gate's enable and an AND at each input, instead of
  // the selects of a multiplexer at each.
  wire job_load_clk;

  cse_clock_gate u_job_load_gate (
    .clk         (clk),
    .enable      (admission | control_reset),
    .test_enable (scan_en),
    .gated_clk   (job_load_clk)
  );

  always @(posedge job_load_clk) begin
    if (control_reset) begin
      job_group      <= 1'b0;
      job_end        <= 12'd0;
    end else begin
      job_group      <= admit_end_index[0];
      job_end        <= admit_end_index;
    end
  end

  always @(posedge clk) begin
    if (control_reset) begin
      job_pending    <= 1'b0;
      job_active     <= 1'b0;
      read_e         <= 12'd0;
    end else if (admission) begin
      job_pending    <= 1'b1;
      job_active     <= 1'b0;
    end else if (step && job_step) begin
      job_pending <= 1'b0;
      job_active  <= ~job_last;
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
    if (control_reset) begin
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
      issue_job_half <= job_half;
      issue_job_last <= job_last;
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
  reg         ring_match;
  wire        ring_waiting;
  wire        ring_locked;
  wire        ring_serve;
  wire        ring_access;
  wire [31:0] replica_word;

  // A read takes its word from group A's own read of that address instead
  // of waiting for a stall, which a stream at 128 cycles or an overload may
  // never give. The match is formed from tap, one cycle ahead of issue_tap.
  always @(posedge clk) begin
    if (control_reset)
      ring_match <= 1'b0;
    else
      ring_match <= replica_request & ~replica_write & (tap == replica_address);
  end

  // A refused write does not use the memory and is answered at once.
  assign ring_waiting = (ring_state == RING_IDLE) & replica_request;
  assign ring_locked  = sweep_active | search_enable | job_pending;
  assign ring_serve   = ring_waiting & (~issue_valid | ring_match | (replica_write & ring_locked));
  assign ring_access  = ring_waiting & ~issue_valid & ~(replica_write & ring_locked);

  cse_sram_256x32 u_replica (
    .clk        (clk),
    .enable     (issue_valid | ring_access),
    .write      (ring_access & replica_write),
    .address    (issue_valid ? issue_tap : replica_address),
    .write_data ({2'b00, replica_write_data}),
    .read_data  (replica_word)
  );

  always @(posedge clk) begin
    if (control_reset) begin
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
    if (control_reset)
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
    if (control_reset) begin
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
  // 127 rows and replica_a make 128 steps. The row marked in delay_row is
  // read into replica_b and overwritten with replica_a at the same edge.
  // The row select is one-hot, so that the read multiplexer is an AND-OR
  // tree whose selects come straight from registers.
  reg  [DELAY_ROWS-1:0]    delay_row;
  wire [30*DELAY_ROWS-1:0] delay_masked;
  wire [30*DELAY_ROWS-1:0] delay_columns;

  always @(posedge clk) begin
    if (control_reset)
      delay_row <= {{(DELAY_ROWS-1){1'b0}}, 1'b1};
    else if (fetch_valid)
      delay_row <= {delay_row[DELAY_ROWS-2:0], delay_row[DELAY_ROWS-1]};
  end

  genvar row;
  genvar column;
  generate
    for (row = 0; row < DELAY_ROWS; row = row + 1) begin : g_delay
      wire       row_clk;
      reg [29:0] row_word;

      cse_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (fetch_valid & delay_row[row]),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        row_word <= replica_a;
      end

      assign delay_masked[row*30 +: 30] = row_word & {30{delay_row[row]}};

      for (column = 0; column < 30; column = column + 1) begin : g_column
        assign delay_columns[column*DELAY_ROWS+row] = delay_masked[row*30+column];
      end
    end

    for (column = 0; column < 30; column = column + 1) begin : g_read
      assign delay_out[column] = |delay_columns[column*DELAY_ROWS +: DELAY_ROWS];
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
  reg         accumulate_a;
  reg         accumulate_b;
  reg         accumulate_last_a;
  reg         accumulate_last_b;

  always @(posedge clk) begin
    if (control_reset) begin
      lane_a            <= 1'b0;
      lane_b            <= 1'b0;
      lane_job          <= 1'b0;
      lane_last_a       <= 1'b0;
      lane_last_b       <= 1'b0;
      lane_job_half     <= 1'b0;
      lane_job_last     <= 1'b0;
      accumulate_a      <= 1'b0;
      accumulate_b      <= 1'b0;
      accumulate_last_a <= 1'b0;
      accumulate_last_b <= 1'b0;
    end else begin
      lane_a            <= fetch_a;
      lane_b            <= fetch_b;
      lane_job          <= fetch_job & ~admission;
      lane_last_a       <= fetch_last_a;
      lane_last_b       <= fetch_last_b;
      lane_job_half     <= fetch_job_half;
      lane_job_last     <= fetch_job_last;
      accumulate_a      <= lane_a;
      accumulate_b      <= lane_b;
      accumulate_last_a <= lane_last_a;
      accumulate_last_b <= lane_last_b;
    end
  end

  // ==========================================================================
  // Sample sums and differences
  // ==========================================================================
  // Every tap term is plus or minus y_I + y_Q or y_I - y_Q. Each lane
  // registers its two terms, selected and inverted, with their carry-ins,
  // so that its loop holds one operand and the adder.

  // Sum and difference of both antennas of a 60-bit sample, as sum 0,
  // difference 0, sum 1 and difference 1 from bit 0 up
  function [63:0] sample_terms;
    input [59:0] sample;
    reg   [15:0] in_phase_0;
    reg   [15:0] quadrature_0;
    reg   [15:0] in_phase_1;
    reg   [15:0] quadrature_1;
    begin
      in_phase_0   = {sample[14], sample[14:0]};
      quadrature_0 = {sample[29], sample[29:15]};
      in_phase_1   = {sample[44], sample[44:30]};
      quadrature_1 = {sample[59], sample[59:45]};
      sample_terms = {in_phase_1 - quadrature_1, in_phase_1 + quadrature_1, in_phase_0 - quadrature_0, in_phase_0 + quadrature_0};
    end
  endfunction

  // Operands of one lane from its sum and difference (difference in the
  // upper half) and its sign bits (Q sign in bit 1), as the I term, the Q
  // term, the I carry-in and the Q carry-in from bit 0 up
  function [33:0] lane_operands;
    input [31:0] sum_difference;
    input [1:0]  signs;
    reg   [15:0] chosen_i;
    reg   [15:0] chosen_q;
    begin
      chosen_i      = (signs[0] ^ signs[1]) ? sum_difference[31:16] : sum_difference[15:0];
      chosen_q      = (signs[0] ^ signs[1]) ? sum_difference[15:0] : sum_difference[31:16];
      lane_operands = {~signs[1], signs[0], chosen_q ^ {16{~signs[1]}}, chosen_i ^ {16{signs[0]}}};
    end
  endfunction

  // Operands of an estimator lane from one antenna of a sample (Q in the
  // upper half) and the sign bits. Here the signs invert the components
  // ahead of one adder, whose carry-in takes one negation, and the lane's
  // carry-in the other. The sums equal those of lane_operands.
  function [33:0] estimator_operands;
    input [29:0] sample;
    input [1:0]  signs;
    reg   [15:0] in_phase;
    reg   [15:0] quadrature;
    reg   [15:0] term_i;
    reg   [15:0] term_q;
    begin
      in_phase           = {sample[14], sample[14:0]};
      quadrature         = {sample[29], sample[29:15]};
      term_i             = (in_phase ^ {16{signs[0]}}) + (quadrature ^ {16{signs[1]}}) + {15'd0, signs[0]};
      term_q             = (quadrature ^ {16{signs[0]}}) + (in_phase ^ {16{~signs[1]}}) + {15'd0, signs[0]};
      estimator_operands = {~signs[1], signs[1], term_q, term_i};
    end
  endfunction

  // ==========================================================================
  // Search lanes
  // ==========================================================================
  wire [48*SEARCH_LANES-1:0] results_a;
  wire [48*SEARCH_LANES-1:0] results_b;
  wire                       result_clk_a;
  wire                       result_clk_b;

  cse_clock_gate u_result_gate_a (
    .clk         (clk),
    .enable      ((accumulate_a & accumulate_last_a) | control_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk_a)
  );

  cse_clock_gate u_result_gate_b (
    .clk         (clk),
    .enable      ((accumulate_b & accumulate_last_b) | control_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk_b)
  );

  // The group samples are registered once for each block of eight lanes,
  // and every lane registers its own operands and clear, so that no
  // register drives more than one block, and none in front of the
  // one-cycle accumulate more than one lane.
  genvar block;
  genvar lane;
  generate
    for (block = 0; block < 4; block = block + 1) begin : g_block
      wire        block_clk_a;
      wire        block_clk_b;
      wire        stage_clk_a;
      wire        stage_clk_b;
      reg  [59:0] block_sample_a;
      reg  [59:0] block_sample_b;
      wire [63:0] block_terms_a;
      wire [63:0] block_terms_b;
      reg         block_reset;

      always @(posedge clk) begin
        if (reset)
          block_reset <= 1'b1;
        else
          block_reset <= 1'b0;
      end

      always @(posedge fetch_clk) begin
        block_sample_a <= sample_a;
        block_sample_b <= sample_b;
      end

      assign block_terms_a = sample_terms(block_sample_a);
      assign block_terms_b = sample_terms(block_sample_b);

      cse_clock_gate u_stage_gate_a (
        .clk         (clk),
        .enable      (lane_a),
        .test_enable (scan_en),
        .gated_clk   (stage_clk_a)
      );

      cse_clock_gate u_stage_gate_b (
        .clk         (clk),
        .enable      (lane_b),
        .test_enable (scan_en),
        .gated_clk   (stage_clk_b)
      );

      cse_clock_gate u_block_gate_a (
        .clk         (clk),
        .enable      (accumulate_a | block_reset),
        .test_enable (scan_en),
        .gated_clk   (block_clk_a)
      );

      cse_clock_gate u_block_gate_b (
        .clk         (clk),
        .enable      (accumulate_b | block_reset),
        .test_enable (scan_en),
        .gated_clk   (block_clk_b)
      );

      for (lane = 8 * block; lane < 8 * block + 8 && lane < SEARCH_LANES; lane = lane + 1) begin : g_lane
        reg [33:0] operands_a;
        reg [33:0] operands_b;
        reg        clear_a;
        reg        clear_b;
        reg        reset_a;
        reg        reset_b;

        always @(posedge stage_clk_a) begin
          operands_a <= lane_operands(block_terms_a[32*(lane%2) +: 32], replica_a[2*(lane/2) +: 2]);
        end

        always @(posedge stage_clk_b) begin
          operands_b <= lane_operands(block_terms_b[32*(lane%2) +: 32], replica_b[2*(lane/2) +: 2]);
        end

        always @(posedge clk) begin
          if (reset) begin
            reset_a <= 1'b1;
            reset_b <= 1'b1;
          end else begin
            reset_a <= 1'b0;
            reset_b <= 1'b0;
          end
        end

        always @(posedge clk) begin
          if (reset_a)
            clear_a <= 1'b0;
          else
            clear_a <= lane_last_a;
        end

        always @(posedge clk) begin
          if (reset_b)
            clear_b <= 1'b0;
          else
            clear_b <= lane_last_b;
        end

        cse_corr_lane u_lane_a (
          .clk           (block_clk_a),
          .result_clk    (result_clk_a),
          .reset         (reset_a),
          .clear         (clear_a),
          .term_i        (operands_a[15:0]),
          .term_q        (operands_a[31:16]),
          .carry_i       (operands_a[32]),
          .carry_q       (operands_a[33]),
          .accumulator_i (),
          .accumulator_q (),
          .result_i      (results_a[48*lane +: 24]),
          .result_q      (results_a[48*lane+24 +: 24])
        );

        cse_corr_lane u_lane_b (
          .clk           (block_clk_b),
          .result_clk    (result_clk_b),
          .reset         (reset_b),
          .clear         (clear_b),
          .term_i        (operands_b[15:0]),
          .term_q        (operands_b[31:16]),
          .carry_i       (operands_b[32]),
          .carry_q       (operands_b[33]),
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
  wire closing_a;
  wire closing_b;

  assign window_end_a = accumulate_a & accumulate_last_a;
  assign window_end_b = accumulate_b & accumulate_last_b;
  assign closing_a    = lane_a & lane_last_a;
  assign closing_b    = lane_b & lane_last_b;

  always @(posedge clk) begin
    if (control_reset) begin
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
  // The next end moves on one cycle before the window ends, when its last
  // tap enters the lane stage, which keeps the drop rule's timing.
  reg next_pending;

  always @(posedge clk) begin
    if (control_reset) begin
      next_pending   <= 1'b0;
      array_next_end <= 12'd0;
    end else if (start) begin
      next_pending   <= search_enable;
      array_next_end <= first_end;
    end else if (closing_a) begin
      next_pending   <= real_b;
      array_next_end <= real_b ? ending_a + 12'd1 : newest_next;
    end else if (closing_b) begin
      next_pending   <= real_a;
      array_next_end <= real_a ? ending_b + 12'd1 : newest_next;
    end else if (!next_pending) begin
      array_next_end <= newest_next;
    end
  end

  always @(posedge clk) begin
    if (control_reset)
      search_running <= 1'b0;
    else if (quarter_phase)
      search_running <= sweep_active | next_pending;
  end

  // ==========================================================================
  // Estimator lanes
  // ==========================================================================
  // The estimator stage takes its hypothesis from replica_a or replica_b,
  // in the same cycle as the group lanes' term stage.
  reg         job_clear;
  reg         job_lane;
  reg         job_lane_half;
  reg         job_lane_last;
  reg         job_done;
  reg  [67:0] job_operands;
  reg  [14:0] job_pick_a;
  reg  [14:0] job_pick_b;
  wire [14:0] admit_pick;
  wire [14:0] signs_i_a;
  wire [14:0] signs_q_a;
  wire [14:0] signs_i_b;
  wire [14:0] signs_q_b;
  wire        job_stage_clk;
  wire        job_sign_i;
  wire        job_sign_q;

  // The job's group and hypothesis are held as one-hot picks, so that its
  // sign bits come from RA or RB through one AND-OR level. Hypothesis 15
  // does not exist, picks nothing and reads as two zero sign bits.
  assign admit_pick = 15'd1 << admit_hypothesis;

  always @(posedge job_load_clk) begin
    if (control_reset) begin
      job_pick_a <= 15'd0;
      job_pick_b <= 15'd0;
    end else begin
      job_pick_a <= admit_end_index[0] ? 15'd0 : admit_pick;
      job_pick_b <= admit_end_index[0] ? admit_pick : 15'd0;
    end
  end

  genvar hypothesis;
  generate
    for (hypothesis = 0; hypothesis < 15; hypothesis = hypothesis + 1) begin : g_signs
      assign signs_i_a[hypothesis] = replica_a[2*hypothesis];
      assign signs_q_a[hypothesis] = replica_a[2*hypothesis+1];
      assign signs_i_b[hypothesis] = replica_b[2*hypothesis];
      assign signs_q_b[hypothesis] = replica_b[2*hypothesis+1];
    end
  endgenerate

  always @(posedge clk) begin
    if (control_reset) begin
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

  assign job_sign_i = |((job_pick_a & signs_i_a) | (job_pick_b & signs_i_b));
  assign job_sign_q = |((job_pick_a & signs_q_a) | (job_pick_b & signs_q_b));

  always @(posedge job_stage_clk) begin
    job_operands <= {estimator_operands(sample_e[59:30], {job_sign_q, job_sign_i}), estimator_operands(sample_e[29:0], {job_sign_q, job_sign_i})};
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
        .enable      ((job_lane & (job_group == group)) | job_clear | control_reset),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
      );

      cse_clock_gate u_job_result_gate (
        .clk         (clk),
        .enable      ((job_lane & job_lane_half & (job_group == group)) | control_reset),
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
          .reset         (control_reset),
          .clear         (job_clear | job_lane_half),
          .term_i        (job_operands[34*antenna +: 16]),
          .term_q        (job_operands[34*antenna+16 +: 16]),
          .carry_i       (job_operands[34*antenna+32]),
          .carry_q       (job_operands[34*antenna+33]),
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
    if (control_reset)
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
  integer     gap_entry;
  reg         previous_on_time;
  wire [7:0]  gap_a;
  wire [7:0]  gap_b;

  assign gap_a = gap_of_index[8*read_a[1:0] +: 8];
  assign gap_b = gap_of_index[8*read_b[1:0] +: 8];

  always @(posedge clk) begin
    if (control_reset) begin
      announce_gap     <= 8'd0;
      gap_of_index     <= 32'd0;
      previous_on_time <= 1'b0;
    end else begin
      if (write_next_valid) begin
        announce_gap <= 8'd1;
        for (gap_entry = 0; gap_entry < 4; gap_entry = gap_entry + 1) begin
          if (newest_next[1:0] == gap_entry)
            gap_of_index[8*gap_entry +: 8] <= announce_gap;
        end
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
    if (!control_reset) begin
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
