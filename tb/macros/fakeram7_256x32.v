// ============================================================================
// fakeram7_256x32.v : behavioural model of the fakeram7_256x32 SRAM macro
// ============================================================================
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] memory [0:255];

  // Read data is the old word, also on a write, and is unknown after an
  // idle cycle, as in the macro's own view.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
