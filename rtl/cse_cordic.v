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

  always @(posedge clk) begin
    if (reset) begin
      pre_valid     <= 1'b0;
      pre_vectoring <= 1'b0;
      pre_x0        <= 19'd0;
      pre_y0        <= 19'd0;
      pre_x1        <= 19'd0;
      pre_y1        <= 19'd0;
      pre_z         <= 19'd0;
    end else begin
      pre_valid     <= in_valid;
      pre_vectoring <= in_vectoring;
      pre_z         <= start_angle;
      case (quadrant)
        2'd0: begin
          pre_x0 <= guard_x0;
          pre_y0 <= guard_y0;
          pre_x1 <= guard_x1;
          pre_y1 <= guard_y1;
        end
        2'd1: begin
          pre_x0 <= -guard_y0;
          pre_y0 <= guard_x0;
          pre_x1 <= -guard_y1;
          pre_y1 <= guard_x1;
        end
        2'd2: begin
          pre_x0 <= -guard_x0;
          pre_y0 <= -guard_y0;
          pre_x1 <= -guard_x1;
          pre_y1 <= -guard_y1;
        end
        default: begin
          pre_x0 <= guard_y0;
          pre_y0 <= -guard_x0;
          pre_x1 <= guard_y1;
          pre_y1 <= -guard_x1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Iterations, two per stage
  // ==========================================================================
  genvar s;
  generate
    for (s = 0; s < 6; s = s + 1) begin : stage
      localparam integer FIRST  = 2 * s;
      localparam integer SECOND = 2 * s + 1;

      wire               valid_in;
      wire               vectoring_in;
      wire signed [18:0] x0_in;
      wire signed [18:0] y0_in;
      wire signed [18:0] x1_in;
      wire signed [18:0] y1_in;
      wire        [18:0] z_in;

      if (s == 0) begin : from_pre
        assign valid_in     = pre_valid;
        assign vectoring_in = pre_vectoring;
        assign x0_in        = pre_x0;
        assign y0_in        = pre_y0;
        assign x1_in        = pre_x1;
        assign y1_in        = pre_y1;
        assign z_in         = pre_z;
      end else begin : from_stage
        assign valid_in     = stage[s-1].valid;
        assign vectoring_in = stage[s-1].vectoring;
        assign x0_in        = stage[s-1].x0;
        assign y0_in        = stage[s-1].y0;
        assign x1_in        = stage[s-1].x1;
        assign y1_in        = stage[s-1].y1;
        assign z_in         = stage[s-1].z;
      end

      // First iteration
      wire               up_a;
      wire signed [18:0] x0_a;
      wire signed [18:0] y0_a;
      wire signed [18:0] x1_a;
      wire signed [18:0] y1_a;
      wire        [18:0] z_a;

      assign up_a = vectoring_in ? y0_in[18] : ~z_in[18];
      assign x0_a = up_a ? x0_in - (y0_in >>> FIRST) : x0_in + (y0_in >>> FIRST);
      assign y0_a = up_a ? y0_in + (x0_in >>> FIRST) : y0_in - (x0_in >>> FIRST);
      assign x1_a = up_a ? x1_in - (y1_in >>> FIRST) : x1_in + (y1_in >>> FIRST);
      assign y1_a = up_a ? y1_in + (x1_in >>> FIRST) : y1_in - (x1_in >>> FIRST);
      assign z_a  = up_a ? z_in - arctangent(FIRST) : z_in + arctangent(FIRST);

      // Second iteration, absent in the last stage
      wire signed [18:0] x0_b;
      wire signed [18:0] y0_b;
      wire signed [18:0] x1_b;
      wire signed [18:0] y1_b;
      wire        [18:0] z_b;

      if (SECOND < 11) begin : second
        wire up_b;

        assign up_b = vectoring_in ? y0_a[18] : ~z_a[18];
        assign x0_b = up_b ? x0_a - (y0_a >>> SECOND) : x0_a + (y0_a >>> SECOND);
        assign y0_b = up_b ? y0_a + (x0_a >>> SECOND) : y0_a - (x0_a >>> SECOND);
        assign x1_b = up_b ? x1_a - (y1_a >>> SECOND) : x1_a + (y1_a >>> SECOND);
        assign y1_b = up_b ? y1_a + (x1_a >>> SECOND) : y1_a - (x1_a >>> SECOND);
        assign z_b  = up_b ? z_a - arctangent(SECOND) : z_a + arctangent(SECOND);
      end else begin : single
        assign x0_b = x0_a;
        assign y0_b = y0_a;
        assign x1_b = x1_a;
        assign y1_b = y1_a;
        assign z_b  = z_a;
      end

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
          x0        <= x0_b;
          y0        <= y0_b;
          x1        <= x1_b;
          y1        <= y1_b;
          z         <= z_b;
        end
      end
    end
  endgenerate

  assign out_valid     = stage[5].valid;
  assign out_vectoring = stage[5].vectoring;
  assign out_x0        = stage[5].x0;
  assign out_y0        = stage[5].y0;
  assign out_x1        = stage[5].x1;
  assign out_y1        = stage[5].y1;
  assign out_angle     = stage[5].z;

endmodule
