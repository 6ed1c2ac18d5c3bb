// ============================================================================
// cse_corr_lane.v : correlator lane, sign select and accumulate
// ============================================================================
module cse_corr_lane (
  input  wire        clk,
  input  wire        result_clk,
  input  wire        reset,
  input  wire        clear,
  input  wire [14:0] sample_i,
  input  wire [14:0] sample_q,
  input  wire        sign_i,
  input  wire        sign_q,
  output reg  [23:0] accumulator_i,
  output reg  [23:0] accumulator_q,
  output reg  [23:0] result_i,
  output reg  [23:0] result_q
);

  // ==========================================================================
  // Operand select
  // ==========================================================================
  // A negated operand is its inversion plus a carry-in. The first carry-in
  // of each sum goes into the free low bit of the carry word, the second
  // into the adder.
  wire [14:0] invert_ii;
  wire [14:0] invert_qi;
  wire [14:0] invert_iq;
  wire [14:0] invert_qq;
  wire [23:0] operand_ii;
  wire [23:0] operand_qi;
  wire [23:0] operand_iq;
  wire [23:0] operand_qq;

  assign invert_ii  = sample_i ^ {15{sign_i}};
  assign invert_qi  = sample_q ^ {15{sign_q}};
  assign invert_iq  = sample_q ^ {15{sign_i}};
  assign invert_qq  = sample_i ^ {15{~sign_q}};

  assign operand_ii = {{9{invert_ii[14]}}, invert_ii};
  assign operand_qi = {{9{invert_qi[14]}}, invert_qi};
  assign operand_iq = {{9{invert_iq[14]}}, invert_iq};
  assign operand_qq = {{9{invert_qq[14]}}, invert_qq};

  // ==========================================================================
  // Carry-save stage
  // ==========================================================================
  wire [23:0] save_i;
  wire [23:0] carry_i;
  wire [23:0] save_q;
  wire [23:0] carry_q;

  assign save_i  = accumulator_i ^ operand_ii ^ operand_qi;
  assign carry_i = (accumulator_i & operand_ii) | (accumulator_i & operand_qi) | (operand_ii & operand_qi);
  assign save_q  = accumulator_q ^ operand_iq ^ operand_qq;
  assign carry_q = (accumulator_q & operand_iq) | (accumulator_q & operand_qq) | (operand_iq & operand_qq);

  // ==========================================================================
  // Carry-propagate adders
  // ==========================================================================
  // Sklansky prefix adders, written out so that the one-cycle loop keeps a
  // logarithmic carry path whatever the synthesis would pick for area. The
  // second carry-in enters as the generate of bit 0.
  wire [23:0] sum_i;
  wire [23:0] sum_q;
  wire [23:0] carry_word_i;
  wire [23:0] carry_word_q;
  wire [23:0] propagate_i;
  wire [23:0] propagate_q;
  wire [23:0] generate_i [0:5];
  wire [23:0] generate_q [0:5];
  wire [23:0] group_propagate_i [0:5];
  wire [23:0] group_propagate_q [0:5];

  assign carry_word_i = {carry_i[22:0], sign_i};
  assign carry_word_q = {carry_q[22:0], sign_i};
  assign propagate_i  = save_i ^ carry_word_i;
  assign propagate_q  = save_q ^ carry_word_q;

  assign generate_i[0]        = (save_i & carry_word_i) | {23'd0, propagate_i[0] & sign_q};
  assign generate_q[0]        = (save_q & carry_word_q) | {23'd0, propagate_q[0] & ~sign_q};
  assign group_propagate_i[0] = propagate_i;
  assign group_propagate_q[0] = propagate_q;

  genvar level;
  genvar position;
  generate
    for (level = 0; level < 5; level = level + 1) begin : g_level
      for (position = 0; position < 24; position = position + 1) begin : g_position
        if (((position >> level) & 1) == 1) begin : g_combine
          localparam SOURCE = ((position >> level) << level) - 1;

          assign generate_i[level+1][position]        = generate_i[level][position] | (group_propagate_i[level][position] & generate_i[level][SOURCE]);
          assign generate_q[level+1][position]        = generate_q[level][position] | (group_propagate_q[level][position] & generate_q[level][SOURCE]);
          assign group_propagate_i[level+1][position] = group_propagate_i[level][position] & group_propagate_i[level][SOURCE];
          assign group_propagate_q[level+1][position] = group_propagate_q[level][position] & group_propagate_q[level][SOURCE];
        end else begin : g_pass
          assign generate_i[level+1][position]        = generate_i[level][position];
          assign generate_q[level+1][position]        = generate_q[level][position];
          assign group_propagate_i[level+1][position] = group_propagate_i[level][position];
          assign group_propagate_q[level+1][position] = group_propagate_q[level][position];
        end
      end
    end
  endgenerate

  assign sum_i = propagate_i ^ {generate_i[5][22:0], sign_q};
  assign sum_q = propagate_q ^ {generate_q[5][22:0], ~sign_q};

  // ==========================================================================
  // Accumulators
  // ==========================================================================
  always @(posedge clk) begin
    if (reset || clear) begin
      accumulator_i <= 24'd0;
      accumulator_q <= 24'd0;
    end else begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // ==========================================================================
  // Result register
  // ==========================================================================
  always @(posedge result_clk) begin
    if (reset) begin
      result_i <= 24'd0;
      result_q <= 24'd0;
    end else begin
      result_i <= sum_i;
      result_q <= sum_q;
    end
  end

endmodule
