// ============================================================================
// cse_cordic.v : two-antenna CORDIC pipeline, rotation and vectoring
// ============================================================================
module cse_cordic (
  input  wire        clk,
  input  wire        reset,
  input  wire        in_valid,
  input  wire        in_vectoring,
  input  wire [15:0] in_x0,
  input  wire [15:0] in_y0,
  input  wire [15:0] in_x1,
  input  wire [15:0] in_y1,
  input  wire [18:0] in_angle,
  output wire        out_valid,
  output wire        out_vectoring,
  output wire [18:0] out_x0,
  output wire [18:0] out_y0,
  output wire [18:0] out_x1,
  output wire [18:0] out_y1,
  output wire [18:0] out_angle
);

  // ==========================================================================
  // Arctangent table
  // ==========================================================================
  // atan(2^-i) with a half turn of 2^18
  function [18:0] arctangent;
    input integer i;
    begin
      case (i)
        0:       arctangent = 19'd65536;
        1:       arctangent = 19'd38688;
        2:       arctangent = 19'd20442;
        3:       arctangent = 19'd10377;
        4:       arctangent = 19'd5208;
        5:       arctangent = 19'd2607;
        6:       arctangent = 19'd1304;
        7:       arctangent = 19'd652;
        8:       arctangent = 19'd326;
        9:       arctangent = 19'd163;
        default: arctangent = 19'd81;
      endcase
    end
  endfunction

  // ==========================================================================
  // Pre-rotation
  // ==========================================================================
  wire signed [18:0] guard_x0;
  wire signed [18:0] guard_y0;
  wire signed [18:0] guard_x1;
  wire signed [18:0] guard_y1;

  assign guard_x0 = {{2{in_x0[15]}}, in_x0, 1'b0};
  assign guard_y0 = {{2{in_y0[15]}}, in_y0, 1'b0};
  assign guard_x1 = {{2{in_x1[15]}}, in_x1, 1'b0};
  assign guard_y1 = {{2{in_y1[15]}}, in_y1, 1'b0};

  // Rotation: nearest quarter turn and the residual in [-2^16, 2^16)
  wire [18:0] rounded_angle;
  wire [1:0]  rotation_quadrant;
  wire [18:0] residual;

  assign rounded_angle     = in_angle + 19'h10000;
  assign rotation_quadrant = rounded_angle[18:17];
  assign residual          = in_angle - {rotation_quadrant, 17'd0};

  // Vectoring: a half turn when x is negative
  wire [1:0]  quadrant;
  wire [18:0] start_angle;

  assign quadrant    = in_vectoring ? {in_x0[15], 1'b0} : rotation_quadrant;
  assign start_angle = in_vectoring ? (in_x0[15] ? 19'h40000 : 19'd0) : residual;

  reg                pre_valid;
  reg                pre_vectoring;
  reg signed [18:0]  pre_x0;
  reg signed [18:0]  pre_y0;
  reg signed [18:0]  pre_x1;
  reg signed [18:0]  pre_y1;
  reg        [18:0]  pre_z;
  reg                pre_up;

  reg signed [18:0]  next_x0;
  reg signed [18:0]  next_y0;
  reg signed [18:0]  next_x1;
  reg signed [18:0]  next_y1;

  always @(*) begin
    case (quadrant)
      2'd0: begin
        next_x0 = guard_x0;
        next_y0 = guard_y0;
        next_x1 = guard_x1;
        next_y1 = guard_y1;
      end
      2'd1: begin
        next_x0 = -guard_y0;
        next_y0 = guard_x0;
        next_x1 = -guard_y1;
        next_y1 = guard_x1;
      end
      2'd2: begin
        next_x0 = -guard_x0;
        next_y0 = -guard_y0;
        next_x1 = -guard_x1;
        next_y1 = -guard_y1;
      end
      default: begin
        next_x0 = guard_y0;
        next_y0 = -guard_x0;
        next_x1 = guard_y1;
        next_y1 = -guard_x1;
      end
    endcase
  end

  // Every stage registers the direction of the next one from its own sums,
  // so that no decode of the direction sits in front of the next adders.
  always @(posedge clk) begin
    if (reset) begin
      pre_valid     <= 1'b0;
      pre_vectoring <= 1'b0;
      pre_x0        <= 19'd0;
      pre_y0        <= 19'd0;
      pre_x1        <= 19'd0;
      pre_y1        <= 19'd0;
      pre_z         <= 19'd0;
      pre_up        <= 1'b1;
    end else begin
      pre_valid     <= in_valid;
      pre_vectoring <= in_vectoring;
      pre_z         <= start_angle;
      pre_x0        <= next_x0;
      pre_y0        <= next_y0;
      pre_x1        <= next_x1;
      pre_y1        <= next_y1;
      pre_up        <= in_vectoring ? next_y0[18] : ~start_angle[18];
    end
  end

  // ==========================================================================
  // Iterations, one per stage
  // ==========================================================================
  // One iteration per register keeps a stage to one 19-bit add. Two in one
  // stage chain the second direction on the first sum and miss the half period.
  genvar s;
  generate
    for (s = 0; s < 11; s = s + 1) begin : stage
      wire               valid_in;
      wire               vectoring_in;
      wire               up;
      wire signed [18:0] x0_in;
      wire signed [18:0] y0_in;
      wire signed [18:0] x1_in;
      wire signed [18:0] y1_in;
      wire        [18:0] z_in;

      if (s == 0) begin : from_pre
        assign valid_in     = pre_valid;
        assign vectoring_in = pre_vectoring;
        assign up           = pre_up;
        assign x0_in        = pre_x0;
        assign y0_in        = pre_y0;
        assign x1_in        = pre_x1;
        assign y1_in        = pre_y1;
        assign z_in         = pre_z;
      end else begin : from_stage
        assign valid_in     = stage[s-1].valid;
        assign vectoring_in = stage[s-1].vectoring;
        assign up           = stage[s-1].direction.up_next;
        assign x0_in        = stage[s-1].x0;
        assign y0_in        = stage[s-1].y0;
        assign x1_in        = stage[s-1].x1;
        assign y1_in        = stage[s-1].y1;
        assign z_in         = stage[s-1].z;
      end

      wire signed [18:0] x0_next;
      wire signed [18:0] y0_next;
      wire signed [18:0] x1_next;
      wire signed [18:0] y1_next;
      wire        [18:0] z_next;

      assign x0_next = up ? x0_in - (y0_in >>> s) : x0_in + (y0_in >>> s);
      assign y0_next = up ? y0_in + (x0_in >>> s) : y0_in - (x0_in >>> s);
      assign x1_next = up ? x1_in - (y1_in >>> s) : x1_in + (y1_in >>> s);
      assign y1_next = up ? y1_in + (x1_in >>> s) : y1_in - (x1_in >>> s);
      assign z_next  = up ? z_in - arctangent(s) : z_in + arctangent(s);

      reg               valid;
      reg               vectoring;
      reg signed [18:0] x0;
      reg signed [18:0] y0;
      reg signed [18:0] x1;
      reg signed [18:0] y1;
      reg        [18:0] z;

      always @(posedge clk) begin
        if (reset) begin
          valid     <= 1'b0;
          vectoring <= 1'b0;
          x0        <= 19'd0;
          y0        <= 19'd0;
          x1        <= 19'd0;
          y1        <= 19'd0;
          z         <= 19'd0;
        end else begin
          valid     <= valid_in;
          vectoring <= vectoring_in;
          x0        <= x0_next;
          y0        <= y0_next;
          x1        <= x1_next;
          y1        <= y1_next;
          z         <= z_next;
        end
      end

      // Direction of the next stage, absent after the last
      if (s < 10) begin : direction
        reg up_next;

        always @(posedge clk) begin
          if (reset)
            up_next <= 1'b1;
          else
            up_next <= vectoring_in ? y0_next[18] : ~z_next[18];
        end
      end
    end
  endgenerate

  assign out_valid     = stage[10].valid;
  assign out_vectoring = stage[10].vectoring;
  assign out_x0        = stage[10].x0;
  assign out_y0        = stage[10].y0;
  assign out_x1        = stage[10].x1;
  assign out_y1        = stage[10].y1;
  assign out_angle     = stage[10].z;

endmodule
