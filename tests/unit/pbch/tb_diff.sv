// ============================================================================
// tb_diff.sv : difference encoder testbench
// ============================================================================
`timescale 1ns/1ps

module tb_diff;

  reg clk = 1'b0;
  reg reset = 1'b1;

  always #1 clk = ~clk;

  // ==========================================================================
  // Device with its Gold sequence generator
  // ==========================================================================
  reg        gold_load = 1'b0;
  reg [9:0]  cell_identity = 10'd0;
  wire [1:0] gold_bits;
  wire       gold_ready;
  wire       gold_advance;
  reg        start = 1'b0;
  reg [9:0]  frame_a = 10'd0;
  reg [9:0]  frame_b = 10'd0;
  wire       busy;
  reg [5:0]  word = 6'd0;
  wire [7:0] difference;

  cse_pbch_gold u_gold (
    .clk            (clk),
    .reset          (reset),
    .load           (gold_load),
    .initial_value  ({21'd0, cell_identity}),
    .skip           (13'd1600),
    .advance_pair   (1'b0),
    .advance_single (gold_advance),
    .bits           (gold_bits),
    .ready          (gold_ready)
  );

  cse_pbch_diff u_diff (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .frame_a      (frame_a),
    .frame_b      (frame_b),
    .gold_bit     (gold_bits[0]),
    .gold_ready   (gold_ready),
    .gold_advance (gold_advance),
    .busy         (busy),
    .word         (word),
    .difference   (difference)
  );

  // ==========================================================================
  // Cases: [9:0] cell, [19:10] frame a, [29:20] frame b; zero ends the list
  // ==========================================================================
  reg [31:0] cases [0:63];
  integer index;
  integer w;
  integer out_file;
  string case_dir;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = ".";
    $readmemh({case_dir, "/difference_cases.hex"}, cases);
    out_file = $fopen({case_dir, "/difference_rtl.txt"}, "w");
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    for (index = 0; index < 64; index = index + 1) begin
      if (cases[index] == 32'd0)
        index = 64;
      else begin
        @(posedge clk);
        cell_identity <= cases[index][9:0];
        frame_a       <= cases[index][19:10];
        frame_b       <= cases[index][29:20];
        gold_load     <= 1'b1;
        @(posedge clk);
        gold_load <= 1'b0;
        @(posedge clk);
        while (!gold_ready)
          @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        @(posedge clk);
        while (busy)
          @(posedge clk);
        $fwrite(out_file, "CASE %0d", index);
        for (w = 0; w < 108; w = w + 1) begin
          word <= w[5:0];
          @(posedge clk);
          @(posedge clk);
          #0.1;
          $fwrite(out_file, " %02x", difference);
        end
        $fwrite(out_file, "\n");
      end
    end
    $fclose(out_file);
    $finish;
  end

endmodule
