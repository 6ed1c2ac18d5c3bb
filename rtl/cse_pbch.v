// ============================================================================
// cse_pbch.v : broadcast-channel equalizer, LLR combining and sending
// ============================================================================
module cse_pbch #(
  parameter BIN_LATENCY = 2
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         quarter_phase,

  // Chain sequencing and transform reads
  input  wire         symbol_ready,
  input  wire [1:0]   symbol_number,
  input  wire         cell_valid,
  input  wire [9:0]   cell_id,
  output reg          pbch_bin_read,
  output reg  [7:0]   pbch_bin_index,
  input  wire [63:0]  bin_data,
  output reg          pbch_symbol_done,
  output reg          pbch_done,

  // Channel store of the secondary detector
  input  wire         store_read,
  input  wire         store_write,
  input  wire [5:0]   store_address,
  input  wire [63:0]  store_write_data,
  output wire [63:0]  store_read_data,

  // Block result and combining (quarter domain)
  output reg          block_valid,
  output reg  [2:0]   block_index,
  output reg  [23:0]  block_power,
  output reg  [23:0]  block_quality,
  input  wire         combine_valid,
  input  wire [1:0]   combine_slot,
  input  wire         combine_first,
  input  wire         combine_correct,
  input  wire         combine_known,
  input  wire [9:0]   combine_reference_frame,
  input  wire [9:0]   combine_frame,
  input  wire         send_valid,
  input  wire [1:0]   send_slot,
  output reg          send_done,
  output reg          llr_clear_done,

  // Beats to the LLR port (core domain)
  output reg          llr_beat_valid,
  output reg  [127:0] llr_beat_data,
  input  wire         llr_beat_taken
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam [4:0] CLEAR        = 5'd0;
  localparam [4:0] IDLE         = 5'd1;
  localparam [4:0] MAXIMUM      = 5'd2;
  localparam [4:0] STORE        = 5'd3;
  localparam [4:0] WAIT_ONE     = 5'd4;
  localparam [4:0] DECIDE       = 5'd5;
  localparam [4:0] ESTIMATE     = 5'd6;
  localparam [4:0] GAIN         = 5'd7;
  localparam [4:0] QUALITY      = 5'd8;
  localparam [4:0] EQUALIZE_TWO = 5'd9;
  localparam [4:0] EQUALIZE_ONE = 5'd10;
  localparam [4:0] WAIT_THREE   = 5'd11;
  localparam [4:0] WAIT_COMBINE = 5'd12;
  localparam [4:0] DIFFERENCE   = 5'd13;
  localparam [4:0] COMBINE_LOW  = 5'd14;
  localparam [4:0] EQUALIZE_THREE = 5'd15;
  localparam [4:0] COMBINE_HIGH = 5'd16;
  localparam [4:0] FINISH       = 5'd17;

  localparam [2:0] PASS_MAXIMUM  = 3'd0;
  localparam [2:0] PASS_STORE    = 3'd1;
  localparam [2:0] PASS_DECIDE   = 3'd2;
  localparam [2:0] PASS_ESTIMATE = 3'd3;
  localparam [2:0] PASS_EQUALIZE = 3'd4;

  localparam [2:0] SLOT_NONE  = 3'd0;
  localparam [2:0] SLOT_ENTRY = 3'd1;
  localparam [2:0] SLOT_DMRS  = 3'd2;
  localparam [2:0] SLOT_DATA  = 3'd3;
  localparam [2:0] SLOT_HOLD  = 3'd4;

  localparam [2:0] SEND_IDLE   = 3'd0;
  localparam [2:0] SEND_HEADER = 3'd1;
  localparam [2:0] SEND_LOW    = 3'd2;
  localparam [2:0] SEND_HIGH   = 3'd3;
  localparam [2:0] SEND_OFFER  = 3'd4;
  localparam [2:0] SEND_FREE   = 3'd5;

  localparam [8:0]  STORE_BASE  = 9'd432;
  localparam [8:0]  BLOCK_BASE  = 9'd448;
  localparam [12:0] GOLD_OFFSET = 13'd1600;

  // ==========================================================================
  // Events from the quarter domain and the sequencer
  // ==========================================================================
  wire cell_event;
  wire combine_event;
  wire send_event;

  assign cell_event    = cell_valid & quarter_phase;
  assign combine_event = combine_valid & quarter_phase;
  assign send_event    = send_valid & quarter_phase;

  reg [9:0] cell_identity;

  always @(posedge clk) begin
    if (reset)
      cell_identity <= 10'd0;
    else if (cell_event)
      cell_identity <= cell_id;
  end

  // ==========================================================================
  // Declarations shared by the sections below
  // ==========================================================================
  reg  [4:0]   state;
  reg          pass_start;
  reg  [2:0]   pass_kind;
  reg  [1:0]   pass_symbol;
  reg          pass_active;
  reg          pass_finished;
  reg          pass_launched;

  reg          proc_enable;
  reg          proc_write;
  reg  [8:0]   proc_address;
  wire [63:0]  proc_write_data;

  wire [63:0]  memory_read_data;
  reg          out_request_read;
  reg  [8:0]   out_address;
  wire         out_grant;

  reg          combine_pending;
  reg  [1:0]   combine_slot_q;
  reg          combine_first_q;
  reg          combine_correct_q;
  reg          combine_known_q;
  reg  [9:0]   combine_reference_q;
  reg  [9:0]   combine_frame_q;

  reg  [2:0]   send_state;
  reg          send_pending;
  reg  [1:0]   send_slot_q;

  reg  [3:0]   input_shift;
  reg  [2:0]   hypothesis;
  reg  [30:0]  hypothesis_init;
  reg  [30:0]  best_init;
  reg  [2:0]   best_index;
  reg  signed [25:0] best_metric;
  reg  [7:0]   gain_mantissa;
  reg  [4:0]   gain_shift;
  reg  [24:0]  signal_sum;
  reg          difference_seen;

  // ==========================================================================
  // Gold sequence generators
  // ==========================================================================
  reg          dmrs_load;
  wire [30:0]  dmrs_init;
  reg  [12:0]  dmrs_skip;
  wire         dmrs_advance;
  wire [1:0]   dmrs_bits;
  wire         dmrs_ready;

  reg          scrambling_load;
  reg  [12:0]  scrambling_skip;
  wire         scrambling_advance;
  wire         scrambling_single;
  wire [1:0]   scrambling_bits;
  wire         scrambling_ready;

  // The decision steps through the hypotheses, later passes use the best.
  assign dmrs_init = (state == DECIDE) ? hypothesis_init : best_init;

  cse_pbch_gold u_dmrs_gold (
    .clk            (clk),
    .reset          (reset),
    .load           (dmrs_load),
    .initial_value  (dmrs_init),
    .skip           (dmrs_skip),
    .advance_pair   (dmrs_advance),
    .advance_single (1'b0),
    .bits           (dmrs_bits),
    .ready          (dmrs_ready)
  );

  cse_pbch_gold u_scrambling_gold (
    .clk            (clk),
    .reset          (reset),
    .load           (scrambling_load),
    .initial_value  ({21'd0, cell_identity}),
    .skip           (scrambling_skip),
    .advance_pair   (scrambling_advance),
    .advance_single (scrambling_single),
    .bits           (scrambling_bits),
    .ready          (scrambling_ready)
  );

  wire golds_ready;

  assign golds_ready = dmrs_ready && scrambling_ready && !dmrs_load && !scrambling_load;

  // ==========================================================================
  // Difference encoder and divider
  // ==========================================================================
  reg          difference_start;
  wire         difference_busy;
  reg  [6:0]   combine_word;
  wire [7:0]   difference_bits;

  cse_pbch_diff u_diff (
    .clk          (clk),
    .reset        (reset),
    .start        (difference_start),
    .frame_a      (combine_reference_q),
    .frame_b      (combine_frame_q),
    .gold_bit     (scrambling_bits[0]),
    .gold_ready   (scrambling_ready),
    .gold_advance (scrambling_single),
    .busy         (difference_busy),
    .word         (combine_word[5:0]),
    .difference   (difference_bits)
  );

  reg          divide_start;
  wire [35:0]  divide_numerator;
  wire [35:0]  quotient;
  wire         divide_busy;
  wire [28:0]  noise_sum;

  // 3744 x 2^24 for the LLR gain, then 96 S for the quality
  assign divide_numerator = (state == GAIN) ? (36'd3744 << 24)
                          : ({4'd0, signal_sum, 6'd0} + {5'd0, signal_sum, 5'd0});

  cse_pbch_divider u_divider (
    .clk       (clk),
    .reset     (reset),
    .start     (divide_start),
    .numerator (divide_numerator),
    .divisor   (noise_sum),
    .quotient  (quotient),
    .busy      (divide_busy)
  );

  // ==========================================================================
  // Datapath clock gate
  // ==========================================================================
  // The arithmetic registers only run during passes and combining.
  reg  datapath_enable;
  wire datapath_clk;

  always @(posedge clk) begin
    datapath_enable <= reset || !((state == IDLE) || (state == WAIT_ONE) || (state == WAIT_THREE)
                                  || (state == WAIT_COMBINE) || (state == CLEAR));
  end

  cse_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ==========================================================================
  // Pass slot generator
  // ==========================================================================
  reg  [2:0]  phase;
  reg  [7:0]  phase_step;
  reg         phase_early;
  reg         pass_decide;
  reg         pass_estimate;
  reg         pass_equalize;
  reg  [1:0]  generator_run;
  reg  [6:0]  generator_index;
  reg  [1:0]  generator_weight;
  reg         generator_exhausted;
  reg  [1:0]  drain_count;

  wire        slot_boundary;
  wire [1:0]  offset;

  assign slot_boundary = pass_active && (phase == 3'd7);
  assign offset        = cell_identity[1:0];

  // Run bounds
  reg  [7:0]  run_first;
  reg  [7:0]  run_last;
  reg  [6:0]  run_count;
  reg         run_memory;
  reg         last_run;

  always @(*) begin
    run_first  = 8'd0;
    run_last   = 8'd239;
    run_count  = 7'd60;
    run_memory = 1'b0;
    last_run   = 1'b1;
    if (pass_kind == PASS_DECIDE || pass_kind == PASS_ESTIMATE) begin
      last_run = (generator_run == 2'd2);
      if (generator_run == 2'd1) begin
        run_last   = 8'd47;
        run_count  = 7'd12;
        run_memory = 1'b1;
      end else if (generator_run == 2'd2) begin
        run_first  = 8'd192;
        run_count  = 7'd12;
        run_memory = 1'b1;
      end
    end else if (pass_kind == PASS_EQUALIZE && pass_symbol == 2'd2) begin
      run_count  = 7'd12;
      run_memory = 1'b1;
      last_run   = (generator_run == 2'd1);
      if (generator_run == 2'd0)
        run_last  = 8'd47;
      else
        run_first = 8'd192;
    end
  end

  // Slot descriptor
  reg  [2:0]  descriptor_kind;
  reg  [7:0]  descriptor_subcarrier;
  reg         descriptor_memory;
  reg         descriptor_first;
  reg         descriptor_later;
  reg         descriptor_second;
  reg  [1:0]  descriptor_weight;
  reg         descriptor_end;
  reg  [9:0]  data_subcarrier;

  always @(*) begin
    descriptor_kind       = SLOT_NONE;
    descriptor_subcarrier = 8'd0;
    descriptor_memory     = run_memory;
    descriptor_first      = (generator_index == 7'd0);
    descriptor_later      = (generator_index != 7'd0);
    descriptor_second     = (generator_index > 7'd1);
    descriptor_weight     = generator_weight;
    descriptor_end        = 1'b0;
    data_subcarrier       = {2'd0, run_first} + {8'd0, offset} + {1'b0, generator_index, 2'd0}
                          + {8'd0, generator_weight} - 10'd4;
    case (pass_kind)
      PASS_MAXIMUM, PASS_STORE: begin
        descriptor_kind       = SLOT_ENTRY;
        descriptor_memory     = 1'b0;
        descriptor_subcarrier = (generator_index < 7'd48) ? {1'b0, generator_index}
                                                          : ({1'b0, generator_index} + 8'd144);
        descriptor_end        = (generator_index == 7'd95);
      end

      PASS_DECIDE, PASS_ESTIMATE: begin
        descriptor_kind       = SLOT_DMRS;
        descriptor_subcarrier = run_first + {6'd0, offset} + {generator_index[5:0], 2'd0};
        descriptor_end        = last_run && (generator_index == run_count - 7'd1);
      end

      default: begin
        if (generator_weight == 2'd0) begin
          descriptor_kind       = (generator_index == run_count) ? SLOT_HOLD : SLOT_DMRS;
          descriptor_subcarrier = run_first + {6'd0, offset} + {generator_index[5:0], 2'd0};
        end else begin
          if ((data_subcarrier >= {2'd0, run_first}) && (data_subcarrier <= {2'd0, run_last}))
            descriptor_kind = SLOT_DATA;
          descriptor_subcarrier = data_subcarrier[7:0];
        end
        descriptor_end = last_run && (generator_index == run_count) && (generator_weight == 2'd3);
      end
    endcase
  end

  // Store entry of a symbol 2 subcarrier
  wire [6:0] descriptor_entry;

  assign descriptor_entry = (descriptor_subcarrier < 8'd48) ? descriptor_subcarrier[6:0]
                                                            : (descriptor_subcarrier[6:0] - 7'd16);

  // Slot tags: read stage and processing stage
  reg  [2:0]  read_kind;
  reg         read_memory;
  reg         read_odd;
  reg         read_first;
  reg         read_later;
  reg         read_second;
  reg  [1:0]  read_weight;
  reg  [6:0]  read_entry;

  reg  [2:0]  current_kind;
  reg         current_first;
  reg         current_later;
  reg         current_second;
  reg  [1:0]  current_weight;
  reg  [6:0]  current_entry;
  reg  [1:0]  current_scrambling;

  wire        read_issue;

  assign read_issue = slot_boundary && !generator_exhausted
                   && (descriptor_kind != SLOT_NONE) && (descriptor_kind != SLOT_HOLD);

  always @(posedge clk) begin
    if (reset) begin
      phase               <= 3'd0;
      phase_step          <= 8'd1;
      phase_early         <= 1'b1;
      pass_decide         <= 1'b0;
      pass_estimate       <= 1'b0;
      pass_equalize       <= 1'b0;
      pass_active         <= 1'b0;
      pass_finished       <= 1'b0;
      generator_run       <= 2'd0;
      generator_index     <= 7'd0;
      generator_weight    <= 2'd0;
      generator_exhausted <= 1'b0;
      drain_count         <= 2'd0;
      read_kind           <= SLOT_NONE;
      read_memory         <= 1'b0;
      read_odd            <= 1'b0;
      read_first          <= 1'b0;
      read_later          <= 1'b0;
      read_second         <= 1'b0;
      read_weight         <= 2'd0;
      read_entry          <= 7'd0;
      current_kind        <= SLOT_NONE;
      current_first       <= 1'b0;
      current_later       <= 1'b0;
      current_second      <= 1'b0;
      current_weight      <= 2'd0;
      current_entry       <= 7'd0;
      current_scrambling  <= 2'd0;
      pbch_bin_read       <= 1'b0;
      pbch_bin_index      <= 8'd0;
    end else begin
      pass_finished <= 1'b0;
      pbch_bin_read <= 1'b0;

      // Datapath selects come from these registered decodes, so that no
      // decode sits in front of the multipliers. phase_step is phase in one
      // hot and phase_early is phase <= 2. The pass decodes lag pass_kind by
      // one cycle, which is safe because pass_kind settles at least two
      // cycles before the pass starts and the datapath uses them only in a
      // pass.
      pass_decide   <= (pass_kind == PASS_DECIDE);
      pass_estimate <= (pass_kind == PASS_ESTIMATE);
      pass_equalize <= (pass_kind == PASS_EQUALIZE);

      if (pass_start) begin
        pass_active         <= 1'b1;
        phase               <= 3'd7;
        phase_step          <= 8'h80;
        phase_early         <= 1'b0;
        generator_run       <= 2'd0;
        generator_index     <= 7'd0;
        generator_weight    <= 2'd0;
        generator_exhausted <= 1'b0;
        drain_count         <= 2'd0;
        read_kind           <= SLOT_NONE;
        current_kind        <= SLOT_NONE;
      end else if (pass_active) begin
        phase       <= phase + 3'd1;
        phase_step  <= {phase_step[6:0], phase_step[7]};
        phase_early <= phase_step[7] || phase_step[0] || phase_step[1];

        if (slot_boundary) begin
          // Processing stage takes the slot read in the previous slot
          current_kind       <= read_kind;
          current_first      <= read_first;
          current_later      <= read_later;
          current_second     <= read_second;
          current_weight     <= read_weight;
          current_entry      <= read_entry;
          current_scrambling <= scrambling_bits;

          // Read stage takes the next descriptor
          if (generator_exhausted) begin
            read_kind   <= SLOT_NONE;
            drain_count <= drain_count + 2'd1;
            if (drain_count == 2'd2) begin
              pass_active   <= 1'b0;
              pass_finished <= 1'b1;
            end
          end else begin
            read_kind      <= descriptor_kind;
            read_memory    <= descriptor_memory;
            read_odd       <= descriptor_entry[0];
            read_first     <= descriptor_first;
            read_later     <= descriptor_later;
            read_second    <= descriptor_second;
            read_weight    <= descriptor_weight;
            read_entry     <= descriptor_entry;
            pbch_bin_read  <= read_issue && !descriptor_memory;
            pbch_bin_index <= descriptor_subcarrier + 8'd136;

            // Generator step
            if (descriptor_end) begin
              generator_exhausted <= 1'b1;
            end else if (pass_kind == PASS_MAXIMUM || pass_kind == PASS_STORE) begin
              generator_index <= generator_index + 7'd1;
            end else if (pass_kind == PASS_DECIDE || pass_kind == PASS_ESTIMATE) begin
              if (generator_index == run_count - 7'd1) begin
                generator_index <= 7'd0;
                generator_run   <= generator_run + 2'd1;
              end else begin
                generator_index <= generator_index + 7'd1;
              end
            end else begin
              generator_weight <= generator_weight + 2'd1;
              if (generator_weight == 2'd3) begin
                if (generator_index == run_count) begin
                  generator_index <= 7'd0;
                  generator_run   <= generator_run + 2'd1;
                end else begin
                  generator_index <= generator_index + 7'd1;
                end
              end
            end
          end
        end
      end
    end
  end

  // The DMRS sequence steps when a DMRS slot enters processing, and the
  // scrambling sequence when a data slot does.
  assign dmrs_advance       = slot_boundary && (read_kind == SLOT_DMRS);
  assign scrambling_advance = slot_boundary && (read_kind == SLOT_DATA);

  // ==========================================================================
  // Capture and processing datapath
  // ==========================================================================
  reg  [14:0]  magnitude_bits;
  reg  [31:0]  sample_next;
  reg  [31:0]  sample_current;
  reg  signed [9:0]  channel_new [0:3];
  reg  signed [9:0]  channel_lower [0:3];
  reg  signed [9:0]  channel_upper [0:3];
  reg  signed [11:0] work [0:3];
  reg  signed [23:0] product_a;
  reg  signed [23:0] product_b;
  reg  signed [25:0] metric;
  reg  [28:0]  noise_accumulator;
  reg  signed [20:0] equalized_i;
  reg  signed [20:0] equalized_q;
  reg  signed [28:0] llr_product;
  reg  [7:0]   llr_i;
  reg  [7:0]   llr_q;
  reg          pack_pending;
  reg  [63:0]  packer;
  reg  [1:0]   pack_count;
  reg          write_pending;
  reg  [8:0]   write_address;
  reg  [8:0]   block_address;

  assign noise_sum = noise_accumulator;

  // Quantization of one transform field
  function [7:0] quantize;
    input [15:0] value;
    input [3:0]  shift;
    reg signed [15:0] shifted;
    begin
      shifted = $signed(value) >>> shift;
      if (shifted > 16'sd127)
        quantize = 8'd127;
      else if (shifted < -16'sd128)
        quantize = 8'h80;
      else
        quantize = shifted[7:0];
    end
  endfunction

  // Ones' complement magnitude of one field
  function [14:0] magnitude;
    input [15:0] value;
    begin
      magnitude = value[15] ? ~value[14:0] : value[14:0];
    end
  endfunction

  wire [31:0] transform_quantized;
  wire [31:0] memory_entry;
  wire        capture_transform;
  wire        capture_memory;

  assign transform_quantized = {quantize(bin_data[63:48], input_shift), quantize(bin_data[47:32], input_shift),
                                quantize(bin_data[31:16], input_shift), quantize(bin_data[15:0], input_shift)};
  assign memory_entry        = read_odd ? memory_read_data[63:32] : memory_read_data[31:0];
  assign capture_transform   = pass_active && (read_kind != SLOT_NONE) && (read_kind != SLOT_HOLD)
                            && !read_memory && (phase == BIN_LATENCY);
  assign capture_memory      = pass_active && (read_kind != SLOT_NONE) && (read_kind != SLOT_HOLD)
                            && read_memory && (phase == 3'd1);

  // DMRS channel value Y conj(r) of one antenna, r = a + jb
  function [19:0] channel_value;
    input [15:0] sample;
    input [1:0]  reference_bits;
    reg signed [9:0] in_phase;
    reg signed [9:0] quadrature;
    reg signed [9:0] real_part;
    reg signed [9:0] imaginary_part;
    begin
      in_phase       = {{2{sample[7]}}, sample[7:0]};
      quadrature     = {{2{sample[15]}}, sample[15:8]};
      real_part      = (reference_bits[0] ? -in_phase : in_phase) + (reference_bits[1] ? -quadrature : quadrature);
      imaginary_part = (reference_bits[0] ? -quadrature : quadrature) - (reference_bits[1] ? -in_phase : in_phase);
      channel_value  = {imaginary_part, real_part};
    end
  endfunction

  wire [19:0] channel_antenna0;
  wire [19:0] channel_antenna1;

  assign channel_antenna0 = channel_value(sample_next[15:0], dmrs_bits);
  assign channel_antenna1 = channel_value(sample_next[31:16], dmrs_bits);

  // Interpolation (4 - w) lower + w upper, or the second difference
  function signed [11:0] work_value;
    input signed [9:0] lower;
    input signed [9:0] upper;
    input signed [9:0] fresh;
    input [1:0]        weight;
    input              interpolate;
    reg signed [11:0] low;
    reg signed [11:0] up;
    begin
      low = {{2{lower[9]}}, lower};
      up  = {{2{upper[9]}}, upper};
      if (!interpolate)
        work_value = (up <<< 1) - low - {{2{fresh[9]}}, fresh};
      else if (weight == 2'd1)
        work_value = (low <<< 1) + low + up;
      else if (weight == 2'd2)
        work_value = (low <<< 1) + (up <<< 1);
      else
        work_value = low + (up <<< 1) + up;
    end
  endfunction

  // Multiplier operands
  wire               antenna;
  reg  signed [11:0] operand_a_left;
  reg  signed [11:0] operand_a_right;
  reg  signed [11:0] operand_b_left;
  reg  signed [11:0] operand_b_right;
  wire signed [7:0]  sample_i;
  wire signed [7:0]  sample_q;

  assign antenna  = !phase[0];
  assign sample_i = antenna ? sample_current[23:16] : sample_current[7:0];
  assign sample_q = antenna ? sample_current[31:24] : sample_current[15:8];

  always @(*) begin
    operand_a_left  = 12'sd0;
    operand_a_right = 12'sd0;
    operand_b_left  = 12'sd0;
    operand_b_right = 12'sd0;
    if (pass_decide) begin
      operand_a_left  = {{2{channel_new[{antenna, 1'b0}][9]}}, channel_new[{antenna, 1'b0}]};
      operand_a_right = {{2{channel_upper[{antenna, 1'b0}][9]}}, channel_upper[{antenna, 1'b0}]};
      operand_b_left  = {{2{channel_new[{antenna, 1'b1}][9]}}, channel_new[{antenna, 1'b1}]};
      operand_b_right = {{2{channel_upper[{antenna, 1'b1}][9]}}, channel_upper[{antenna, 1'b1}]};
    end else if (pass_estimate) begin
      if (phase_early) begin
        operand_a_left  = work[{antenna, 1'b0}];
        operand_a_right = work[{antenna, 1'b0}];
        operand_b_left  = work[{antenna, 1'b1}];
        operand_b_right = work[{antenna, 1'b1}];
      end else begin
        operand_a_left  = {{2{channel_upper[{antenna, 1'b0}][9]}}, channel_upper[{antenna, 1'b0}]};
        operand_a_right = {{2{channel_upper[{antenna, 1'b0}][9]}}, channel_upper[{antenna, 1'b0}]};
        operand_b_left  = {{2{channel_upper[{antenna, 1'b1}][9]}}, channel_upper[{antenna, 1'b1}]};
        operand_b_right = {{2{channel_upper[{antenna, 1'b1}][9]}}, channel_upper[{antenna, 1'b1}]};
      end
    end else begin
      operand_a_left = work[{antenna, 1'b0}];
      operand_b_left = work[{antenna, 1'b1}];
      if (phase_early) begin
        operand_a_right = {{4{sample_i[7]}}, sample_i};
        operand_b_right = {{4{sample_q[7]}}, sample_q};
      end else begin
        operand_a_right = {{4{sample_q[7]}}, sample_q};
        operand_b_right = {{4{sample_i[7]}}, sample_i};
      end
    end
  end

  // LLR gain, rounding, saturation and descrambling. The product is shifted
  // first and rounded after, (p + 2^(s-1)) >> s = ((2p >> s) + 1) >> 1, so
  // that no carry runs through the full width ahead of the shifter.
  function [7:0] finish_llr;
    input signed [28:0] product;
    input [4:0]         shift;
    input               negate;
    reg signed [29:0] halves;
    reg signed [9:0]  rounded;
    reg signed [7:0]  limited;
    begin
      halves  = $signed({product, 1'b0}) >>> shift;
      rounded = {halves[8], halves[8:0]} + 10'sd1;
      if (halves[29:8] != {22{halves[29]}})
        limited = halves[29] ? -8'sd127 : 8'sd127;
      else if (rounded > 10'sd255)
        limited = 8'sd127;
      else if (rounded < -10'sd254)
        limited = -8'sd127;
      else
        limited = rounded[8:1];
      finish_llr = negate ? -limited : limited;
    end
  endfunction

  wire signed [24:0] product_sum;
  wire signed [20:0] product_difference;
  wire               processing_data;
  wire               processing_dmrs;

  assign product_sum        = product_a + product_b;
  assign product_difference = product_a[20:0] - product_b[20:0];
  assign processing_data    = (current_kind == SLOT_DATA);
  assign processing_dmrs    = (current_kind == SLOT_DMRS);

  integer n;

  always @(posedge datapath_clk) begin
    if (reset) begin
      magnitude_bits    <= 15'd0;
      sample_next       <= 32'd0;
      sample_current    <= 32'd0;
      for (n = 0; n < 4; n = n + 1) begin
        channel_new[n]   <= 10'sd0;
        channel_lower[n] <= 10'sd0;
        channel_upper[n] <= 10'sd0;
        work[n]          <= 12'sd0;
      end
      product_a         <= 24'sd0;
      product_b         <= 24'sd0;
      metric            <= 26'sd0;
      signal_sum        <= 25'd0;
      noise_accumulator <= 29'd0;
      equalized_i       <= 21'sd0;
      equalized_q       <= 21'sd0;
      llr_product       <= 29'sd0;
      llr_i             <= 8'd0;
      llr_q             <= 8'd0;
      pack_pending      <= 1'b0;
      packer            <= 64'd0;
      pack_count        <= 2'd0;
      write_pending     <= 1'b0;
      write_address     <= 9'd0;
      block_address     <= 9'd0;
    end else begin
      // Pass start
      if (pass_start) begin
        magnitude_bits    <= 15'd0;
        metric            <= 26'sd0;
        signal_sum        <= 25'd0;
        noise_accumulator <= 29'd0;
        pack_pending      <= 1'b0;
        pack_count        <= 2'd0;
        write_pending     <= 1'b0;
        if (pass_symbol == 2'd2)
          block_address <= BLOCK_BASE + 9'd45;
        else
          block_address <= BLOCK_BASE;
      end

      // Capture
      if (capture_transform) begin
        sample_next    <= transform_quantized;
        magnitude_bits <= magnitude_bits | magnitude(bin_data[15:0]) | magnitude(bin_data[31:16])
                                         | magnitude(bin_data[47:32]) | magnitude(bin_data[63:48]);
      end
      if (capture_memory)
        sample_next <= memory_entry;

      // Slot boundary: channel values and window
      if (slot_boundary) begin
        sample_current <= sample_next;
        channel_new[0] <= channel_antenna0[9:0];
        channel_new[1] <= channel_antenna0[19:10];
        channel_new[2] <= channel_antenna1[9:0];
        channel_new[3] <= channel_antenna1[19:10];
        for (n = 0; n < 4; n = n + 1) begin
          if (processing_dmrs) begin
            channel_lower[n] <= current_first ? channel_new[n] : channel_upper[n];
            channel_upper[n] <= channel_new[n];
          end else if (current_kind == SLOT_HOLD) begin
            channel_lower[n] <= channel_upper[n];
          end
        end
        pack_pending <= processing_data;
      end

      // Phase 0: interpolation or second difference, packing
      if (pass_active && phase_step[0]) begin
        for (n = 0; n < 4; n = n + 1)
          work[n] <= work_value(channel_lower[n], channel_upper[n], channel_new[n],
                                current_weight, processing_data);
        // The packer holds the word until its write at phase 4.
        if (pack_pending) begin
          pack_pending <= 1'b0;
          packer       <= {llr_q, llr_i, packer[63:16]};
          pack_count   <= pack_count + 2'd1;
          if (pack_count == 2'd3) begin
            write_pending <= 1'b1;
            write_address <= block_address;
            block_address <= block_address + 9'd1;
          end
        end
        if (pass_kind == PASS_STORE && current_kind == SLOT_ENTRY) begin
          packer <= {sample_current, packer[63:32]};
          if (current_entry[0]) begin
            write_pending <= 1'b1;
            write_address <= STORE_BASE + {3'd0, current_entry[6:1]};
          end
        end
      end

      // Write issued at phase 4
      if (pass_active && phase_step[3])
        write_pending <= 1'b0;

      // Phases 1 to 4: multiplications
      if (pass_active && (|phase_step[4:1])) begin
        product_a <= operand_a_left * operand_a_right;
        product_b <= operand_b_left * operand_b_right;
      end

      // Phases 2 to 5: accumulation
      if (pass_active && (|phase_step[5:2])) begin
        if (pass_decide && processing_dmrs && current_later && (|phase_step[3:2]))
          metric <= metric + product_sum;
        if (pass_estimate && processing_dmrs && current_second) begin
          if (|phase_step[3:2])
            noise_accumulator <= noise_accumulator + {7'd0, product_sum[21:0]};
          else
            signal_sum <= signal_sum + {7'd0, product_sum[17:0]};
        end
        if (pass_equalize && processing_data) begin
          if (phase_step[2])
            equalized_i <= product_sum[20:0];
          else if (phase_step[3])
            equalized_i <= equalized_i + product_sum[20:0];
          else if (phase_step[4])
            equalized_q <= product_difference;
          else
            equalized_q <= equalized_q + product_difference;
        end
      end

      // LLR gain and finish
      if (pass_active && phase_step[4])
        llr_product <= equalized_i * $signed({1'b0, gain_mantissa});
      if (pass_active && phase_step[5])
        llr_i <= finish_llr(llr_product, gain_shift, current_scrambling[0]);
      if (pass_active && phase_step[6])
        llr_product <= equalized_q * $signed({1'b0, gain_mantissa});
      if (pass_active && phase_step[7])
        llr_q <= finish_llr(llr_product, gain_shift, current_scrambling[1]);
    end
  end

  // ==========================================================================
  // Combining of one block into its slot
  // ==========================================================================
  // A word takes four half cycles: block word read, slot word read, write of
  // the previous word's result, and a cycle left for the slot output.
  reg  [1:0]   combine_phase;
  reg          combine_active;
  reg          combine_finished;
  reg          combine_launch;
  reg  [6:0]   combine_last;
  reg  [8:0]   combine_block_address;
  reg          reads_left;
  reg          word_reads;
  reg  [63:0]  new_word;
  reg  [63:0]  old_word;
  reg  [63:0]  result_word;
  reg          result_pending;
  reg  [8:0]   result_address;

  wire [8:0]   slot_base;

  assign slot_base = {1'b0, combine_slot_q, 6'd0} + {2'd0, combine_slot_q, 5'd0}
                   + {4'd0, combine_slot_q, 3'd0} + {5'd0, combine_slot_q, 2'd0};

  // Eight lanes: correction, addition and saturation
  reg [63:0] combined;
  reg signed [8:0] lane_sum;
  reg signed [7:0] lane_new;
  reg signed [7:0] lane_old;
  integer lane;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      lane_new = new_word[8 * lane +: 8];
      lane_old = combine_first_q ? 8'sd0 : old_word[8 * lane +: 8];
      if (combine_correct_q && difference_bits[lane])
        lane_new = -lane_new;
      lane_sum = lane_old + lane_new;
      if (lane_sum > 9'sd127)
        combined[8 * lane +: 8] = 8'sd127;
      else if (lane_sum < -9'sd127)
        combined[8 * lane +: 8] = -8'sd127;
      else
        combined[8 * lane +: 8] = lane_sum[7:0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      combine_phase         <= 2'd0;
      combine_active        <= 1'b0;
      combine_finished      <= 1'b0;
      combine_word          <= 7'd0;
      combine_last          <= 7'd0;
      combine_block_address <= 9'd0;
      reads_left            <= 1'b0;
      word_reads            <= 1'b0;
      result_pending        <= 1'b0;
      result_address        <= 9'd0;
    end else begin
      combine_finished <= 1'b0;
      if (combine_launch) begin
        combine_active        <= 1'b1;
        combine_phase         <= 2'd3;
        combine_word          <= (state == COMBINE_LOW) ? 7'd0 : 7'd63;
        combine_last          <= (state == COMBINE_LOW) ? 7'd62 : 7'd107;
        combine_block_address <= BLOCK_BASE;
        reads_left            <= 1'b1;
        word_reads            <= 1'b0;
        result_pending        <= 1'b0;
      end else if (combine_active) begin
        combine_phase <= combine_phase + 2'd1;
        case (combine_phase)
          2'd0: begin
            if (word_reads)
              combine_block_address <= combine_block_address + 9'd1;
          end
          2'd1: begin
            result_pending <= 1'b0;
          end
          2'd3: begin
            word_reads <= reads_left && !(word_reads && combine_word == combine_last);
            if (word_reads) begin
              result_pending <= 1'b1;
              result_address <= slot_base + {2'd0, combine_word};
              if (combine_word == combine_last)
                reads_left <= 1'b0;
              else
                combine_word <= combine_word + 7'd1;
            end else if (!reads_left) begin
              combine_active   <= 1'b0;
              combine_finished <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always @(posedge datapath_clk) begin
    if (reset) begin
      new_word    <= 64'd0;
      old_word    <= 64'd0;
      result_word <= 64'd0;
    end else if (combine_active && word_reads) begin
      if (combine_phase == 2'd1)
        new_word <= memory_read_data;
      if (combine_phase == 2'd2)
        old_word <= memory_read_data;
      if (combine_phase == 2'd3)
        result_word <= combined;
    end
  end

  // ==========================================================================
  // Block processing requests to the memory
  // ==========================================================================
  assign proc_write_data = combine_active ? result_word : packer;

  // Requests are registered one cycle ahead of the access.
  always @(posedge clk) begin
    if (reset) begin
      proc_enable     <= 1'b0;
      proc_write      <= 1'b0;
      proc_address    <= 9'd0;
    end else begin
      proc_enable <= 1'b0;
      proc_write  <= 1'b0;
      if (slot_boundary && read_issue && descriptor_memory) begin
        proc_enable  <= 1'b1;
        proc_address <= STORE_BASE + {3'd0, descriptor_entry[6:1]};
      end
      if (pass_active && phase == 3'd3 && write_pending) begin
        proc_enable     <= 1'b1;
        proc_write      <= 1'b1;
        proc_address    <= write_address;
      end
      if (combine_active && combine_phase == 2'd3 && reads_left && !(word_reads && combine_word == combine_last)) begin
        proc_enable  <= 1'b1;
        proc_address <= combine_block_address;
      end
      if (combine_active && combine_phase == 2'd0 && word_reads) begin
        proc_enable  <= 1'b1;
        proc_address <= slot_base + {2'd0, combine_word};
      end
      if (combine_active && combine_phase == 2'd1 && result_pending) begin
        proc_enable     <= 1'b1;
        proc_write      <= 1'b1;
        proc_address    <= result_address;
      end
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  wire [30:0] hypothesis_step;
  wire [12:0] block_offset;
  wire [4:0]  shift_length;
  wire        send_same_slot;
  wire        combine_same_slot;

  assign hypothesis_step   = {10'd0, ({2'd0, cell_identity[9:2]} + 10'd1), 11'd0} + 31'd64;
  assign block_offset      = {best_index, 9'd0} + {1'b0, best_index, 8'd0}
                           + {3'd0, best_index, 6'd0} + {4'd0, best_index, 5'd0};
  assign send_same_slot    = (send_pending || send_state != SEND_IDLE) && (send_slot_q == combine_slot_q);
  assign combine_same_slot = (state == DIFFERENCE || state == COMBINE_LOW || state == EQUALIZE_THREE
                              || state == COMBINE_HIGH || state == FINISH) && (send_slot_q == combine_slot_q);

  // Bit length of the collected magnitudes
  function [4:0] bit_length;
    input [35:0] value;
    integer i;
    begin
      bit_length = 5'd0;
      for (i = 0; i < 36; i = i + 1)
        if (value[i])
          bit_length = i[4:0] + 5'd1;
    end
  endfunction

  function [5:0] bit_length_wide;
    input [35:0] value;
    integer i;
    begin
      bit_length_wide = 6'd0;
      for (i = 0; i < 36; i = i + 1)
        if (value[i])
          bit_length_wide = i[5:0] + 6'd1;
    end
  endfunction

  assign shift_length = bit_length({21'd0, magnitude_bits});

  wire [5:0]  quotient_length;
  wire [5:0]  gain_exponent;
  wire [7:0]  quotient_top;
  wire signed [30:0] excess;
  wire [30:0] excess_shifted;
  wire [35:0] quality_offset;

  assign quotient_length  = bit_length_wide(quotient);
  assign gain_exponent    = (quotient_length > 6'd8) ? (quotient_length - 6'd8) : 6'd0;
  assign quotient_top     = quotient[gain_exponent +: 8];
  assign excess           = $signed({4'd0, signal_sum, 2'd0}) + $signed({5'd0, signal_sum, 1'b0})
                          - $signed({2'd0, noise_accumulator});
  assign excess_shifted   = excess[30] ? 31'd0 : (excess >> (5'd20 - {input_shift, 1'b0}));
  assign quality_offset   = quotient - 36'd16;

  reg block_pending;
  reg send_done_pending;
  reg clear_finished;
  reg [8:0] clear_address;

  always @(posedge clk) begin
    if (reset) begin
      state               <= CLEAR;
      pass_start          <= 1'b0;
      pass_kind           <= PASS_MAXIMUM;
      pass_symbol         <= 2'd0;
      pass_launched       <= 1'b0;
      dmrs_load           <= 1'b0;
      dmrs_skip           <= 13'd0;
      scrambling_load     <= 1'b0;
      scrambling_skip     <= 13'd0;
      difference_start    <= 1'b0;
      divide_start        <= 1'b0;
      combine_launch      <= 1'b0;
      input_shift         <= 4'd0;
      hypothesis          <= 3'd0;
      hypothesis_init     <= 31'd0;
      best_init           <= 31'd0;
      best_index          <= 3'd0;
      best_metric         <= 26'sd0;
      gain_mantissa       <= 8'd0;
      gain_shift          <= 5'd0;
      block_index         <= 3'd0;
      block_power         <= 24'd0;
      block_quality       <= 24'd0;
      block_pending       <= 1'b0;
      pbch_symbol_done    <= 1'b0;
      pbch_done           <= 1'b0;
      combine_pending     <= 1'b0;
      combine_slot_q      <= 2'd0;
      combine_first_q     <= 1'b0;
      combine_correct_q   <= 1'b0;
      combine_known_q     <= 1'b0;
      combine_reference_q <= 10'd0;
      combine_frame_q     <= 10'd0;
    end else begin
      pass_start       <= 1'b0;
      dmrs_load        <= 1'b0;
      scrambling_load  <= 1'b0;
      difference_start <= 1'b0;
      divide_start     <= 1'b0;
      combine_launch   <= 1'b0;
      pbch_symbol_done <= 1'b0;
      pbch_done        <= 1'b0;

      if (combine_event) begin
        combine_pending     <= 1'b1;
        combine_slot_q      <= combine_slot;
        combine_first_q     <= combine_first;
        combine_correct_q   <= combine_correct;
        combine_known_q     <= combine_known;
        combine_reference_q <= combine_reference_frame;
        combine_frame_q     <= combine_frame;
      end

      if (quarter_phase)
        block_pending <= 1'b0;

      // Passes start once both sequences have reached their first element
      if ((state == MAXIMUM || state == STORE || state == DECIDE || state == ESTIMATE
           || state == EQUALIZE_TWO || state == EQUALIZE_ONE || state == EQUALIZE_THREE)
          && !pass_launched && golds_ready && !pass_start) begin
        pass_start    <= 1'b1;
        pass_launched <= 1'b1;
      end

      case (state)
        CLEAR: begin
          if (clear_finished)
            state <= IDLE;
        end

        IDLE, WAIT_ONE, WAIT_THREE: begin
          if (symbol_ready && symbol_number == 2'd2) begin
            state         <= MAXIMUM;
            pass_kind     <= PASS_MAXIMUM;
            pass_symbol   <= 2'd2;
            pass_launched <= 1'b0;
            input_shift   <= 4'd0;
          end else if (state == WAIT_ONE && symbol_ready && symbol_number == 2'd1) begin
            state           <= DECIDE;
            pass_kind       <= PASS_DECIDE;
            pass_symbol     <= 2'd1;
            pass_launched   <= 1'b0;
            hypothesis      <= 3'd0;
            hypothesis_init <= hypothesis_step + {29'd0, cell_identity[1:0]};
            dmrs_load       <= 1'b1;
            dmrs_skip       <= GOLD_OFFSET;
          end else if (state == WAIT_THREE && symbol_ready && symbol_number == 2'd3) begin
            state         <= WAIT_COMBINE;
            block_pending <= 1'b1;
          end
        end

        MAXIMUM: begin
          if (pass_finished) begin
            state         <= STORE;
            pass_kind     <= PASS_STORE;
            pass_launched <= 1'b0;
            input_shift   <= (shift_length > 5'd6) ? (shift_length[3:0] - 4'd6) : 4'd0;
          end
        end

        STORE: begin
          if (pass_finished) begin
            state            <= WAIT_ONE;
            pbch_symbol_done <= 1'b1;
          end
        end

        DECIDE: begin
          if (pass_finished) begin
            if (hypothesis == 3'd0 || metric > best_metric) begin
              best_metric <= metric;
              best_index  <= hypothesis;
              best_init   <= hypothesis_init;
            end
            pass_launched <= 1'b0;
            dmrs_load     <= 1'b1;
            dmrs_skip     <= GOLD_OFFSET;
            if (hypothesis == 3'd7) begin
              state     <= ESTIMATE;
              pass_kind <= PASS_ESTIMATE;
            end else begin
              hypothesis      <= hypothesis + 3'd1;
              hypothesis_init <= hypothesis_init + hypothesis_step;
            end
          end
        end

        ESTIMATE: begin
          if (pass_finished) begin
            state            <= GAIN;
            divide_start     <= 1'b1;
          end
        end

        GAIN: begin
          if (!divide_busy && !divide_start) begin
            gain_mantissa    <= quotient_top;
            gain_shift       <= (gain_exponent > 6'd24) ? 5'd0 : (5'd24 - gain_exponent[4:0]);
            state            <= QUALITY;
            divide_start     <= 1'b1;
          end
        end

        QUALITY: begin
          if (!divide_busy && !divide_start) begin
            block_index     <= best_index;
            block_quality   <= (quotient < 36'd16) ? 24'd0
                             : ((quality_offset > 36'hFFFFFF) ? 24'hFFFFFF : quality_offset[23:0]);
            block_power     <= (excess_shifted > 31'hFFFFFF) ? 24'hFFFFFF : excess_shifted[23:0];
            state           <= EQUALIZE_TWO;
            pass_kind       <= PASS_EQUALIZE;
            pass_symbol     <= 2'd2;
            pass_launched   <= 1'b0;
            dmrs_load       <= 1'b1;
            dmrs_skip       <= GOLD_OFFSET + 13'd120;
            scrambling_load <= 1'b1;
            scrambling_skip <= GOLD_OFFSET + block_offset + 13'd360;
          end
        end

        EQUALIZE_TWO: begin
          if (pass_finished) begin
            state           <= EQUALIZE_ONE;
            pass_symbol     <= 2'd1;
            pass_launched   <= 1'b0;
            dmrs_load       <= 1'b1;
            dmrs_skip       <= GOLD_OFFSET;
            scrambling_load <= 1'b1;
            scrambling_skip <= GOLD_OFFSET + block_offset;
          end
        end

        EQUALIZE_ONE: begin
          if (pass_finished) begin
            state            <= WAIT_THREE;
            pbch_symbol_done <= 1'b1;
          end
        end

        WAIT_COMBINE: begin
          if (combine_pending && !combine_event && !send_same_slot) begin
            combine_pending <= 1'b0;
            if (combine_correct_q) begin
              state           <= DIFFERENCE;
              scrambling_load <= 1'b1;
              scrambling_skip <= GOLD_OFFSET;
            end else begin
              state          <= COMBINE_LOW;
              combine_launch <= 1'b1;
            end
          end
        end

        DIFFERENCE: begin
          if (!difference_seen) begin
            if (!scrambling_load && scrambling_ready && !difference_start)
              difference_start <= 1'b1;
          end else if (!difference_busy) begin
            state          <= COMBINE_LOW;
            combine_launch <= 1'b1;
          end
        end

        COMBINE_LOW: begin
          if (combine_finished) begin
            state           <= EQUALIZE_THREE;
            pass_symbol     <= 2'd3;
            pass_launched   <= 1'b0;
            dmrs_load       <= 1'b1;
            dmrs_skip       <= GOLD_OFFSET + 13'd168;
            scrambling_load <= 1'b1;
            scrambling_skip <= GOLD_OFFSET + block_offset + 13'd504;
          end
        end

        EQUALIZE_THREE: begin
          if (pass_finished) begin
            state            <= COMBINE_HIGH;
            pbch_symbol_done <= 1'b1;
            combine_launch   <= 1'b1;
          end
        end

        COMBINE_HIGH: begin
          if (combine_finished)
            state <= FINISH;
        end

        FINISH: begin
          state     <= IDLE;
          pbch_done <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The difference encoder runs before the first combining pass.
  always @(posedge clk) begin
    if (reset) begin
      difference_seen <= 1'b0;
    end else if (state != DIFFERENCE) begin
      difference_seen <= 1'b0;
    end else if (difference_start) begin
      difference_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // Slot headers
  // ==========================================================================
  reg [9:0] header_cell   [0:3];
  reg [9:0] header_frame  [0:3];
  reg       header_known  [0:3];
  reg [3:0] header_bursts [0:3];
  reg [7:0] header_blocks [0:3];
  reg [9:0] header_last   [0:3];
  integer s;

  always @(posedge clk) begin
    if (reset) begin
      for (s = 0; s < 4; s = s + 1) begin
        header_cell[s]   <= 10'd0;
        header_frame[s]  <= 10'd0;
        header_known[s]  <= 1'b0;
        header_bursts[s] <= 4'd0;
        header_blocks[s] <= 8'd0;
        header_last[s]   <= 10'd0;
      end
    end else begin
      if (state == FINISH) begin
        header_last[combine_slot_q] <= combine_frame_q;
        if (combine_first_q) begin
          header_cell[combine_slot_q]   <= cell_identity;
          header_frame[combine_slot_q]  <= combine_known_q ? combine_frame_q : 10'd0;
          header_known[combine_slot_q]  <= combine_known_q;
          header_bursts[combine_slot_q] <= 4'd1;
          header_blocks[combine_slot_q] <= 8'd1;
        end else begin
          if (header_blocks[combine_slot_q] != 8'd255)
            header_blocks[combine_slot_q] <= header_blocks[combine_slot_q] + 8'd1;
          if (combine_known_q && combine_frame_q != header_last[combine_slot_q]
              && header_bursts[combine_slot_q] != 4'd15)
            header_bursts[combine_slot_q] <= header_bursts[combine_slot_q] + 4'd1;
        end
      end
      if (send_state == SEND_FREE) begin
        header_cell[send_slot_q]   <= 10'd0;
        header_frame[send_slot_q]  <= 10'd0;
        header_known[send_slot_q]  <= 1'b0;
        header_bursts[send_slot_q] <= 4'd0;
        header_blocks[send_slot_q] <= 8'd0;
        header_last[send_slot_q]   <= 10'd0;
      end
    end
  end

  // ==========================================================================
  // Slot output
  // ==========================================================================
  reg  [6:0] out_word;
  reg        capture_low;
  reg        capture_high;
  wire [8:0] send_base;

  assign send_base = {1'b0, send_slot_q, 6'd0} + {2'd0, send_slot_q, 5'd0}
                   + {4'd0, send_slot_q, 3'd0} + {5'd0, send_slot_q, 2'd0};

  always @(posedge clk) begin
    if (reset) begin
      send_state        <= SEND_IDLE;
      send_pending      <= 1'b0;
      send_slot_q       <= 2'd0;
      send_done_pending <= 1'b0;
      out_word          <= 7'd0;
      out_request_read  <= 1'b0;
      out_address       <= 9'd0;
      capture_low       <= 1'b0;
      capture_high      <= 1'b0;
      llr_beat_valid    <= 1'b0;
      llr_beat_data     <= 128'd0;
    end else begin
      capture_low  <= 1'b0;
      capture_high <= 1'b0;

      if (send_event) begin
        send_pending <= 1'b1;
        send_slot_q  <= send_slot;
      end

      if (quarter_phase)
        send_done_pending <= 1'b0;

      if (capture_low)
        llr_beat_data[63:0] <= memory_read_data;
      if (capture_high)
        llr_beat_data[127:64] <= memory_read_data;

      case (send_state)
        SEND_IDLE: begin
          if (send_pending && !send_event && !combine_same_slot) begin
            send_pending <= 1'b0;
            send_state   <= SEND_HEADER;
          end
        end

        SEND_HEADER: begin
          llr_beat_data  <= {93'd0, send_slot_q, header_blocks[send_slot_q], header_bursts[send_slot_q],
                             header_known[send_slot_q], header_frame[send_slot_q], header_cell[send_slot_q]};
          llr_beat_valid <= 1'b1;
          out_word       <= 7'd0;
          send_state     <= SEND_OFFER;
        end

        SEND_OFFER: begin
          if (llr_beat_taken) begin
            llr_beat_valid <= 1'b0;
            if (out_word == 7'd108) begin
              send_state <= SEND_FREE;
            end else begin
              send_state       <= SEND_LOW;
              out_request_read <= 1'b1;
              out_address      <= send_base + {2'd0, out_word};
            end
          end
        end

        SEND_LOW: begin
          if (out_grant) begin
            capture_low      <= 1'b1;
            out_address      <= out_address + 9'd1;
            send_state       <= SEND_HIGH;
          end
        end

        SEND_HIGH: begin
          if (out_grant) begin
            capture_high     <= 1'b1;
            out_request_read <= 1'b0;
            out_word         <= out_word + 7'd2;
            send_state       <= SEND_OFFER;
          end
        end

        SEND_FREE: begin
          send_done_pending <= 1'b1;
          send_state        <= SEND_IDLE;
        end

        default: begin
          send_state <= SEND_IDLE;
        end
      endcase

      // The beat is offered once its high word has been captured.
      if (capture_high)
        llr_beat_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Quarter-edge outputs
  // ==========================================================================
  always @(posedge clk) begin
    if (reset) begin
      block_valid    <= 1'b0;
      send_done      <= 1'b0;
      llr_clear_done <= 1'b0;
    end else if (quarter_phase) begin
      block_valid    <= block_pending;
      send_done      <= send_done_pending;
      llr_clear_done <= clear_finished;
    end
  end

  // ==========================================================================
  // LLR memory
  // ==========================================================================
  reg          clearing;

  always @(posedge clk) begin
    if (reset) begin
      clearing       <= 1'b1;
      clear_address  <= 9'd0;
      clear_finished <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd431) begin
        clearing       <= 1'b0;
        clear_finished <= 1'b1;
      end
    end
  end

  wire         store_access;
  reg          access_enable;
  reg          access_write;
  reg  [8:0]   access_address;
  reg  [63:0]  access_data;
  reg          read_bank;

  assign store_access = store_read || store_write;
  assign out_grant    = out_request_read && (send_state == SEND_LOW || send_state == SEND_HIGH)
                     && !clearing && !store_access && !proc_enable;

  always @(*) begin
    access_enable  = 1'b0;
    access_write   = 1'b0;
    access_address = out_address;
    access_data    = proc_write_data;
    if (clearing) begin
      access_enable  = 1'b1;
      access_write   = 1'b1;
      access_address = clear_address;
      access_data    = 64'd0;
    end else if (store_access) begin
      access_enable  = 1'b1;
      access_write   = store_write;
      access_address = STORE_BASE + {3'd0, store_address};
      access_data    = store_write_data;
    end else if (proc_enable) begin
      access_enable  = 1'b1;
      access_write   = proc_write;
      access_address = proc_address;
    end else if (out_grant) begin
      access_enable  = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset)
      read_bank <= 1'b0;
    else
      read_bank <= access_address[8];
  end

  wire [63:0] low_read_data;
  wire [63:0] high_read_data;

  cse_sram_256x64 u_llr_low (
    .clk        (clk),
    .enable     (access_enable && !access_address[8]),
    .write      (access_write),
    .address    (access_address[7:0]),
    .write_data (access_data),
    .read_data  (low_read_data)
  );

  cse_sram_256x64 u_llr_high (
    .clk        (clk),
    .enable     (access_enable && access_address[8]),
    .write      (access_write),
    .address    (access_address[7:0]),
    .write_data (access_data),
    .read_data  (high_read_data)
  );

  assign memory_read_data = read_bank ? high_read_data : low_read_data;
  assign store_read_data  = high_read_data;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(store_access && (clearing || proc_enable)));
      assert (!(symbol_ready && !(state == IDLE || state == WAIT_ONE || state == WAIT_THREE)));
    end
  end

endmodule
