// ============================================================================
// cse_pbch_divider.v : restoring divider, 36 quotient bits
// ============================================================================
module cse_pbch_divider (
  input  wire        clk,
  input  wire        reset,
  input  wire        start,
  input  wire [35:0] numerator,
  input  wire [28:0] divisor,
  output wire [35:0] quotient,
  output wire        busy
);

  // The shift register holds the unused numerator bits at the top and the
  // quotient bits at the bottom.
  reg [35:0] shift;
  reg [28:0] remainder;
  reg [5:0]  count;

  wire [29:0] trial;
  wire        fits;

  assign trial = {remainder, shift[35]};
  assign fits  = (trial >= {1'b0, divisor});

  always @(posedge clk) begin
    if (reset) begin
      shift     <= 36'd0;
      remainder <= 29'd0;
      count     <= 6'd0;
    end else if (start) begin
      shift     <= numerator;
      remainder <= 29'd0;
      count     <= 6'd36;
    end else if (count != 6'd0) begin
      shift     <= {shift[34:0], fits};
      remainder <= fits ? (trial[28:0] - divisor) : trial[28:0];
      count     <= count - 6'd1;
    end
  end

  assign quotient = shift;
  assign busy     = (count != 6'd0) || start;

endmodule
