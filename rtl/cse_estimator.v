// ============================================================================
// cse_estimator.v : offset estimator, derotator and chain sequencer
// ============================================================================
module cse_estimator (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         quarter_phase,

  // Admission
  input  wire         admit_valid,
  input  wire [11:0]  admit_end_index,
  input  wire [3:0]   admit_hypothesis,

  // Estimator lanes
  input  wire         partial_valid,
  input  wire [191:0] partial_data,

  // Symbol loads
  output reg          load_request,
  output reg  [11:0]  load_first_index,
  input  wire         load_valid,
  input  wire [63:0]  load_data,
  input  wire         load_overwritten,

  // Transform
  output reg          derotated_valid,
  output reg          derotated_first,
  output reg  [63:0]  derotated_data,
  input  wire         transform_done,

  // Readers
  output reg          symbol_ready,
  output reg  [1:0]   symbol_number,
  output reg          sss_start,
  input  wire         sss_symbol_done,
  input  wire         sss_done,
  input  wire         pbch_symbol_done,
  input  wire         pbch_done,

  // Results (quarter domain)
  output reg  [11:0]  cell_offset,
  output reg          chain_busy,
  output reg          chain_done,
  output reg          chain_dropped
);

  // ==========================================================================
  // States
  // ==========================================================================
  localparam [3:0] IDLE           = 4'd0;
  localparam [3:0] WAIT_PARTIAL   = 4'd1;
  localparam [3:0] SHIFT          = 4'd2;
  localparam [3:0] PRODUCT        = 4'd3;
  localparam [3:0] NORMALIZE      = 4'd4;
  localparam [3:0] VECTOR         = 4'd5;
  localparam [3:0] FREQUENCY      = 4'd6;
  localparam [3:0] STEP           = 4'd7;
  localparam [3:0] LOAD_SETUP     = 4'd8;
  localparam [3:0] LOAD           = 4'd9;
  localparam [3:0] WAIT_TRANSFORM = 4'd10;
  localparam [3:0] WAIT_SSS       = 4'd11;
  localparam [3:0] WAIT_PBCH      = 4'd12;
  localparam [3:0] WAIT_SEARCH    = 4'd13;
  localparam [3:0] FINISH         = 4'd14;
  localparam [3:0] CLEAR          = 4'd15;

  reg [3:0] state;

  // ==========================================================================
  // Functions
  // ==========================================================================
  function [4:0] bit_length;
    input [25:0] mask;
    integer i;
    begin
      bit_length = 5'd0;
      for (i = 0; i < 26; i = i + 1)
        if (mask[i])
          bit_length = i[4:0] + 5'd1;
    end
  endfunction

  function [23:0] ones_magnitude;
    input [23:0] value;
    begin
      ones_magnitude = value ^ {24{value[23]}};
    end
  endfunction

  // Angle that the sign-quantized replica of each hypothesis adds
  function [11:0] replica_bias;
    input [3:0] hypothesis;
    begin
      case (hypothesis)
        4'd0:    replica_bias = 12'd76;
        4'd1:    replica_bias = -12'd55;
        4'd2:    replica_bias = 12'd83;
        4'd3:    replica_bias = 12'd29;
        4'd4:    replica_bias = -12'd7;
        4'd5:    replica_bias = -12'd39;
        4'd6:    replica_bias = -12'd4;
        4'd7:    replica_bias = 12'd34;
        4'd8:    replica_bias = -12'd57;
        4'd9:    replica_bias = 12'd58;
        4'd10:   replica_bias = -12'd34;
        4'd11:   replica_bias = 12'd21;
        4'd12:   replica_bias = -12'd102;
        4'd13:   replica_bias = -12'd158;
        4'd14:   replica_bias = -12'd43;
        default: replica_bias = 12'd0;
      endcase
    end
  endfunction

  // Coarse offset (h mod 5 - 2) x 1024
  function [12:0] coarse_word;
    input [3:0] hypothesis;
    begin
      case (hypothesis)
        4'd0, 4'd5, 4'd10: coarse_word = -13'd2048;
        4'd1, 4'd6, 4'd11: coarse_word = -13'd1024;
        4'd3, 4'd8, 4'd13: coarse_word = 13'd1024;
        4'd4, 4'd9, 4'd14: coarse_word = 13'd2048;
        default:           coarse_word = 13'd0;
      endcase
    end
  endfunction

  // ==========================================================================
  // Admission and partial correlations
  // ==========================================================================
  wire admit_event;

  assign admit_event = admit_valid & quarter_phase;

  reg  [11:0] end_index;
  reg  [3:0]  hypothesis;
  reg         partial_previous;
  wire        partial_rise;

  assign partial_rise = partial_valid & ~partial_previous;

  always @(posedge clk) begin
    if (reset)
      partial_previous <= 1'b0;
    else
      partial_previous <= partial_valid;
  end

  // Field k of partial_data: 0 ant0 first I, 1 first Q, 2 second I, 3 second Q,
  // then the same for ant1
  wire [23:0] field [0:7];

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : fields
      assign field[k] = partial_data[24*k +: 24];
    end
  endgenerate

  wire [23:0] field_mask;

  assign field_mask = ones_magnitude(field[0]) | ones_magnitude(field[1])
                    | ones_magnitude(field[2]) | ones_magnitude(field[3])
                    | ones_magnitude(field[4]) | ones_magnitude(field[5])
                    | ones_magnitude(field[6]) | ones_magnitude(field[7]);

  wire [4:0] field_length;
  wire [4:0] field_excess;

  assign field_length = bit_length({2'b00, field_mask});
  assign field_excess = field_length - 5'd11;

  // ==========================================================================
  // Product of second and conjugate first
  // ==========================================================================
  reg  [3:0]         product_count;
  reg  [3:0]         partial_shift;

  // Product k: antenna k[2]; kinds 0 SI FI, 1 SQ FQ, 2 SQ FI, 3 SI FQ (negated)
  wire [2:0]         product_index;
  wire [1:0]         product_kind;
  wire [23:0]        second_field;
  wire [23:0]        first_field;
  wire signed [23:0] second_shifted;
  wire signed [23:0] first_shifted;

  assign product_index  = product_count[2:0];
  assign product_kind   = product_index[1:0];
  assign second_field   = field[{product_index[2], 1'b1, product_kind == 2'd1 || product_kind == 2'd2}];
  assign first_field    = field[{product_index[2], 1'b0, product_kind[0]}];
  assign second_shifted = $signed(second_field) >>> partial_shift;
  assign first_shifted  = $signed(first_field) >>> partial_shift;

  reg                operand_valid;
  reg  [1:0]         operand_kind;
  reg  signed [11:0] operand_second;
  reg  signed [11:0] operand_first;
  reg  signed [25:0] product_real;
  reg  signed [25:0] product_imag;

  // The product is registered before it is accumulated, so that the
  // multiplier and the 26-bit adder fall in different half cycles.
  reg                product_valid;
  reg  [1:0]         product_kind_held;
  reg  signed [23:0] product;

  always @(posedge clk) begin
    if (reset) begin
      operand_valid     <= 1'b0;
      operand_kind      <= 2'd0;
      operand_second    <= 12'd0;
      operand_first     <= 12'd0;
      product_valid     <= 1'b0;
      product_kind_held <= 2'd0;
      product           <= 24'd0;
    end else begin
      operand_valid     <= (state == PRODUCT) && !product_count[3];
      operand_kind      <= product_kind;
      operand_second    <= second_shifted[11:0];
      operand_first     <= first_shifted[11:0];
      product_valid     <= operand_valid;
      product_kind_held <= operand_kind;
      product           <= operand_second * operand_first;
    end
  end

  always @(posedge clk) begin
    if (reset || state == SHIFT) begin
      product_real <= 26'd0;
      product_imag <= 26'd0;
    end else if (product_valid) begin
      case (product_kind_held)
        2'd0, 2'd1: product_real <= product_real + {{2{product[23]}}, product};
        2'd2:       product_imag <= product_imag + {{2{product[23]}}, product};
        default:    product_imag <= product_imag - {{2{product[23]}}, product};
      endcase
    end
  end

  // ==========================================================================
  // Vectoring input
  // ==========================================================================
  wire [25:0]        vector_mask;
  wire [4:0]         vector_length;
  wire [4:0]         vector_excess;
  wire [3:0]         vector_shift;
  wire signed [25:0] vector_x;
  wire signed [25:0] vector_y;

  assign vector_mask   = (product_real ^ {26{product_real[25]}}) | (product_imag ^ {26{product_imag[25]}});
  assign vector_length = bit_length(vector_mask);
  assign vector_excess = vector_length - 5'd15;
  assign vector_shift  = (vector_length > 5'd15) ? vector_excess[3:0] : 4'd0;

  // The shift is registered in the last product cycle, in which the sums
  // are already final, so that the bit length and the shifter fall in
  // different half cycles.
  reg  [3:0]         normalize_shift;

  always @(posedge clk) begin
    if (reset)
      normalize_shift <= 4'd0;
    else
      normalize_shift <= vector_shift;
  end

  assign vector_x      = product_real >>> normalize_shift;
  assign vector_y      = product_imag >>> normalize_shift;

  // ==========================================================================
  // Rotator
  // ==========================================================================
  reg  [12:0] frequency;
  reg  [18:0] symbol_step;
  reg  [18:0] phase;

  reg         rotator_enable;
  wire        rotator_clk;

  cse_clock_gate u_rotator_gate (
    .clk         (clk),
    .enable      (rotator_enable),
    .test_enable (scan_en),
    .gated_clk   (rotator_clk)
  );

  reg         rotator_valid;
  reg         rotator_vectoring;
  reg  [15:0] rotator_x0;
  reg  [15:0] rotator_y0;
  reg  [15:0] rotator_x1;
  reg  [15:0] rotator_y1;
  reg  [18:0] rotator_angle;

  wire        load_take;

  assign load_take = (state == LOAD) && load_valid && !load_overwritten;

  always @(posedge rotator_clk) begin
    if (reset) begin
      rotator_valid     <= 1'b0;
      rotator_vectoring <= 1'b0;
      rotator_x0        <= 16'd0;
      rotator_y0        <= 16'd0;
      rotator_x1        <= 16'd0;
      rotator_y1        <= 16'd0;
      rotator_angle     <= 19'd0;
    end else if (state == NORMALIZE) begin
      rotator_valid     <= 1'b1;
      rotator_vectoring <= 1'b1;
      rotator_x0        <= vector_x[15:0];
      rotator_y0        <= vector_y[15:0];
      rotator_x1        <= 16'd0;
      rotator_y1        <= 16'd0;
      rotator_angle     <= 19'd0;
    end else begin
      rotator_valid     <= load_take;
      rotator_vectoring <= 1'b0;
      rotator_x0        <= load_data[15:0];
      rotator_y0        <= load_data[31:16];
      rotator_x1        <= load_data[47:32];
      rotator_y1        <= load_data[63:48];
      rotator_angle     <= -phase;
    end
  end

  wire        rotated_valid;
  wire        rotated_vectoring;
  wire [18:0] rotated_x0;
  wire [18:0] rotated_y0;
  wire [18:0] rotated_x1;
  wire [18:0] rotated_y1;
  wire [18:0] rotated_angle;

  cse_cordic u_cordic (
    .clk           (rotator_clk),
    .reset         (reset),
    .in_valid      (rotator_valid),
    .in_vectoring  (rotator_vectoring),
    .in_x0         (rotator_x0),
    .in_y0         (rotator_y0),
    .in_x1         (rotator_x1),
    .in_y1         (rotator_y1),
    .in_angle      (rotator_angle),
    .out_valid     (rotated_valid),
    .out_vectoring (rotated_vectoring),
    .out_x0        (rotated_x0),
    .out_y0        (rotated_y0),
    .out_x1        (rotated_x1),
    .out_y1        (rotated_y1),
    .out_angle     (rotated_angle)
  );

  // Rounded by 4 and saturated to 16 bits: the rotated sample at gain G / 2
  function [15:0] output_component;
    input [18:0] value;
    reg   [18:0] rounded;
    begin
      rounded = value + 19'd2;
      if (rounded[18] != rounded[17])
        output_component = rounded[18] ? 16'h8000 : 16'h7FFF;
      else
        output_component = rounded[17:2];
    end
  endfunction

  // The first sample of a symbol is marked, so that the transform drops the
  // rest of a load that ended on load_overwritten.
  reg  output_started;

  always @(posedge clk) begin
    if (reset) begin
      derotated_valid <= 1'b0;
      derotated_first <= 1'b0;
      derotated_data  <= 64'd0;
      output_started  <= 1'b0;
    end else begin
      derotated_valid <= rotated_valid && !rotated_vectoring;
      derotated_first <= rotated_valid && !rotated_vectoring && !output_started;
      if (rotated_valid && !rotated_vectoring) begin
        output_started <= 1'b1;
        derotated_data <= {output_component(rotated_y1), output_component(rotated_x1),
                           output_component(rotated_y0), output_component(rotated_x0)};
      end
      if (state == LOAD_SETUP)
        output_started <= 1'b0;
    end
  end

  // Offset from the vectoring angle
  wire [19:0] angle_rounded;
  wire [11:0] offset_value;

  assign angle_rounded = {rotated_angle[18], rotated_angle} + 20'd64;
  assign offset_value  = angle_rounded[18:7] - replica_bias(hypothesis);

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // Position in the order 0, 2, 1, 3
  reg  [1:0]  order;
  wire [1:0]  symbol;

  assign symbol = {order[0], order[1]};

  reg  [8:0]  load_count;
  reg  [3:0]  flush_count;
  reg  [11:0] offset;
  reg         offset_pending;
  reg         sss_done_seen;
  reg         pbch_done_seen;
  reg         dropped;

  wire [11:0] first_offset;

  assign first_offset = (symbol == 2'd0) ? 12'd3841
                      : (symbol == 2'd1) ? 12'd19
                      : (symbol == 2'd2) ? 12'd293
                      :                    12'd567;

  wire [18:0] step_twice;
  wire [18:0] start_phase;

  assign step_twice  = {symbol_step[17:0], 1'b0};
  assign start_phase = (symbol == 2'd0) ? 19'd0
                     : (symbol == 2'd1) ? symbol_step
                     : (symbol == 2'd2) ? step_twice
                     :                    step_twice + symbol_step;

  wire [18:0] frequency_wide;

  assign frequency_wide = {{6{frequency[12]}}, frequency};

  // Load phase and count. Their next values are formed apart from the
  // reset, so that the late reset meets only the last gate before each
  // register.
  wire [18:0] phase_next;
  wire [8:0]  load_count_next;

  assign phase_next      = (state == LOAD_SETUP) ? start_phase
                         : load_take             ? phase + frequency_wide
                         :                         phase;
  assign load_count_next = (state == LOAD_SETUP) ? 9'd0
                         : load_take             ? load_count + 9'd1
                         :                         load_count;

  always @(posedge clk) begin
    if (reset) begin
      phase      <= 19'd0;
      load_count <= 9'd0;
    end else begin
      phase      <= phase_next;
      load_count <= load_count_next;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      state            <= IDLE;
      end_index        <= 12'd0;
      hypothesis       <= 4'd0;
      partial_shift    <= 4'd0;
      product_count    <= 4'd0;
      offset           <= 12'd0;
      offset_pending   <= 1'b0;
      frequency        <= 13'd0;
      symbol_step      <= 19'd0;
      order            <= 2'd0;
      flush_count      <= 4'd0;
      load_request     <= 1'b0;
      load_first_index <= 12'd0;
      symbol_ready     <= 1'b0;
      symbol_number    <= 2'd0;
      sss_start        <= 1'b0;
      sss_done_seen    <= 1'b0;
      pbch_done_seen   <= 1'b0;
      dropped          <= 1'b0;
      cell_offset      <= 12'd0;
      chain_busy       <= 1'b0;
      chain_done       <= 1'b0;
      chain_dropped    <= 1'b0;
      rotator_enable   <= 1'b1;
    end else begin
      symbol_ready <= 1'b0;
      sss_start    <= 1'b0;

      if (sss_done)
        sss_done_seen <= 1'b1;
      if (pbch_done)
        pbch_done_seen <= 1'b1;

      if (flush_count != 4'd0)
        flush_count <= flush_count - 4'd1;

      // Results change only at quarter edges
      if (offset_pending && quarter_phase) begin
        cell_offset    <= offset;
        offset_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (admit_event) begin
            end_index      <= admit_end_index;
            hypothesis     <= admit_hypothesis;
            chain_busy     <= 1'b1;
            sss_done_seen  <= 1'b0;
            pbch_done_seen <= 1'b0;
            dropped        <= 1'b0;
            order          <= 2'd0;
            state          <= WAIT_PARTIAL;
          end
        end

        WAIT_PARTIAL: begin
          if (partial_rise)
            state <= SHIFT;
        end

        SHIFT: begin
          partial_shift <= (field_length > 5'd11) ? field_excess[3:0] : 4'd0;
          product_count <= 4'd0;
          state         <= PRODUCT;
        end

        PRODUCT: begin
          product_count <= product_count + 4'd1;
          if (product_count == 4'd10)
            state <= NORMALIZE;
        end

        NORMALIZE: begin
          state <= VECTOR;
        end

        VECTOR: begin
          if (rotated_valid && rotated_vectoring) begin
            offset         <= offset_value;
            offset_pending <= 1'b1;
            frequency      <= coarse_word(hypothesis) + {offset_value[11], offset_value};
            state          <= FREQUENCY;
          end
        end

        FREQUENCY: begin
          // 274 F = 256 F + 16 F + 2 F
          symbol_step <= {frequency_wide[10:0], 8'd0} + {frequency_wide[14:0], 4'd0}
                       + {frequency_wide[17:0], 1'b0};
          state       <= STEP;
        end

        STEP: begin
          state <= LOAD_SETUP;
        end

        LOAD_SETUP: begin
          load_request     <= 1'b1;
          load_first_index <= end_index + first_offset;
          state            <= LOAD;
        end

        LOAD: begin
          if (load_overwritten) begin
            load_request <= 1'b0;
            flush_count  <= 4'd15;
            dropped      <= 1'b1;
            state        <= FINISH;
          end else if (load_valid) begin
            if (load_count == 9'd255) begin
              load_request <= 1'b0;
              flush_count  <= 4'd15;
              state        <= WAIT_TRANSFORM;
            end
          end
        end

        WAIT_TRANSFORM: begin
          if (transform_done) begin
            symbol_number <= symbol;
            if (symbol == 2'd0 || symbol == 2'd2) begin
              sss_start <= 1'b1;
              state     <= WAIT_SSS;
            end else begin
              symbol_ready <= 1'b1;
              state        <= WAIT_PBCH;
            end
          end
        end

        WAIT_SSS: begin
          if (sss_symbol_done) begin
            if (symbol == 2'd0) begin
              order <= 2'd1;
              state <= LOAD_SETUP;
            end else begin
              symbol_ready <= 1'b1;
              state        <= WAIT_PBCH;
            end
          end
        end

        WAIT_PBCH: begin
          if (pbch_symbol_done) begin
            if (symbol == 2'd2)
              state <= WAIT_SEARCH;
            else if (symbol == 2'd1) begin
              order <= 2'd3;
              state <= LOAD_SETUP;
            end else
              state <= FINISH;
          end
        end

        WAIT_SEARCH: begin
          if (sss_done_seen) begin
            order <= 2'd2;
            state <= LOAD_SETUP;
          end
        end

        FINISH: begin
          if ((dropped || pbch_done_seen) && quarter_phase && !offset_pending) begin
            chain_busy    <= 1'b0;
            chain_done    <= !dropped;
            chain_dropped <= dropped;
            state         <= CLEAR;
          end
        end

        default: begin
          if (quarter_phase) begin
            chain_done    <= 1'b0;
            chain_dropped <= 1'b0;
            state         <= IDLE;
          end
        end
      endcase

      rotator_enable <= (state == PRODUCT) || (state == NORMALIZE) || (state == VECTOR)
                     || (state == LOAD_SETUP) || (state == LOAD) || (flush_count != 4'd0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(admit_event && state != IDLE));
    end
  end

endmodule
