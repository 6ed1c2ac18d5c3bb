// ============================================================================
// cse_pbch_gold.v : Gold sequence generator with fast skip
// ============================================================================
module cse_pbch_gold (
  input  wire        clk,
  input  wire        reset,
  input  wire        load,
  input  wire [30:0] initial_value,
  input  wire [12:0] skip,
  input  wire        advance_pair,
  input  wire        advance_single,
  output wire [1:0]  bits,
  output wire        ready
);

  reg [30:0] first_state;
  reg [30:0] second_state;
  reg [12:0] remaining;

  // --------------------------------------------------------------------------
  // Next states
  // --------------------------------------------------------------------------
  function [30:0] first_advance;
    input [30:0] state;
    input integer count;
    integer i;
    begin
      first_advance = state;
      for (i = 0; i < count; i = i + 1)
        first_advance = {first_advance[3] ^ first_advance[0], first_advance[30:1]};
    end
  endfunction

  function [30:0] second_advance;
    input [30:0] state;
    input integer count;
    integer i;
    begin
      second_advance = state;
      for (i = 0; i < count; i = i + 1)
        second_advance = {second_advance[3] ^ second_advance[2] ^ second_advance[1] ^ second_advance[0],
                          second_advance[30:1]};
    end
  endfunction

  wire [30:0] first_by_one;
  wire [30:0] first_by_two;
  wire [30:0] first_by_sixteen;
  wire [30:0] second_by_one;
  wire [30:0] second_by_two;
  wire [30:0] second_by_sixteen;

  assign first_by_one      = first_advance(first_state, 1);
  assign first_by_two      = first_advance(first_state, 2);
  assign first_by_sixteen  = first_advance(first_state, 16);
  assign second_by_one     = second_advance(second_state, 1);
  assign second_by_two     = second_advance(second_state, 2);
  assign second_by_sixteen = second_advance(second_state, 16);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // The next state is formed apart from the reset, so that the reset, which
  // arrives late on its tree, meets only the last gate before each register.
  reg [30:0] first_next;
  reg [30:0] second_next;
  reg [12:0] remaining_next;

  always @(*) begin
    first_next     = first_state;
    second_next    = second_state;
    remaining_next = remaining;
    if (load) begin
      first_next     = 31'd1;
      second_next    = initial_value;
      remaining_next = skip;
    end else if (remaining >= 13'd16) begin
      first_next     = first_by_sixteen;
      second_next    = second_by_sixteen;
      remaining_next = remaining - 13'd16;
    end else if (remaining >= 13'd2) begin
      first_next     = first_by_two;
      second_next    = second_by_two;
      remaining_next = remaining - 13'd2;
    end else if (remaining == 13'd1) begin
      first_next     = first_by_one;
      second_next    = second_by_one;
      remaining_next = 13'd0;
    end else if (advance_pair) begin
      first_next  = first_by_two;
      second_next = second_by_two;
    end else if (advance_single) begin
      first_next  = first_by_one;
      second_next = second_by_one;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      first_state  <= 31'd1;
      second_state <= 31'd0;
      remaining    <= 13'd0;
    end else begin
      first_state  <= first_next;
      second_state <= second_next;
      remaining    <= remaining_next;
    end
  end

  assign bits  = first_state[1:0] ^ second_state[1:0];
  assign ready = (remaining == 13'd0) && !load;

endmodule
