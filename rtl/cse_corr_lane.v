// ============================================================================
// cse_corr_lane.v : correlator lane, term accumulate
// ============================================================================
module cse_corr_lane (
  input  wire        clk,
  input  wire        result_clk,
  input  wire        reset,
  input  wire        clear,
  input  wire [15:0] term_i,
  input  wire [15:0] term_q,
  input  wire        carry_i,
  input  wire        carry_q,
  output reg  [23:0] accumulator_i,
  output reg  [23:0] accumulator_q,
  output reg  [23:0] result_i,
  output reg  [23:0] result_q
);

  // ==========================================================================
  // Operands
  // ==========================================================================
  // A term arrives selected and, when negated, inverted, with the carry-in
  // of the negation beside it.
  wire [23:0] operand_i;
  wire [23:0] operand_q;

  assign operand_i = {{8{term_i[15]}}, term_i};
  assign operand_q = {{8{term_q[15]}}, term_q};

  // ==========================================================================
  // Carry-propagate adders
  // ==========================================================================
  // Sklansky prefix adders, written out so that the one-cycle loop keeps a
  // logarithmic carry path whatever the synthesis would pick for area. The
  // carry-in enters as the generate of bit 0.
  wire [23:0] sum_i;
  wire [23:0] sum_q;
  wire [23:0] propagate_i;
  wire [23:0] propagate_q;
  wire [23:0] generate_i [0:5];
  wire [23:0] generate_q [0:5];
  wire [23:0] group_propagate_i [0:5];
  wire [23:0] group_propagate_q [0:5];

  assign propagate_i = accumulator_i ^ operand_i;
  assign propagate_q = accumulator_q ^ operand_q;

  assign generate_i[0]        = (accumulator_i & operand_i) | {23'd0, propagate_i[0] & carry_i};
  assign generate_q[0]        = (accumulator_q & operand_q) | {23'd0, propagate_q[0] & carry_q};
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

  assign sum_i = propagate_i ^ {generate_i[5][22:0], carry_i};
  assign sum_q = propagate_q ^ {generate_q[5][22:0], carry_q};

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
