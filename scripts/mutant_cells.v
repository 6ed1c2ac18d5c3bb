// ============================================================================
// mutant_cells.v : cell and memory models for the mutant proofs
// ============================================================================

// Logic cells
module INVx1_ASAP7_75t_L (input A, output Y);
  assign Y = ~A;
endmodule

module NAND2x2_ASAP7_75t_SL (input A, input B, output Y);
  assign Y = ~(A & B);
endmodule

module AND2x2_ASAP7_75t_L (input A, input B, output Y);
  assign Y = A & B;
endmodule

module AO22x1_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// Clock gate, turned into register enables by the miter script
(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule

// ============================================================================
// Memory pins
// ============================================================================
// Each macro becomes an open port box. The address counts only while the
// macro is enabled and the write data only while it writes, so both are held
// at zero otherwise.
(* blackbox *)
module mutant_port_128x64 (input ce, input we, input [6:0] addr, input [63:0] wd, output [63:0] rd);
endmodule

(* blackbox *)
module mutant_port_256x32 (input ce, input we, input [7:0] addr, input [31:0] wd, output [31:0] rd);
endmodule

(* blackbox *)
module mutant_port_256x34 (input ce, input we, input [7:0] addr, input [33:0] wd, output [33:0] rd);
endmodule

(* blackbox *)
module mutant_port_256x64 (input ce, input we, input [7:0] addr, input [63:0] wd, output [63:0] rd);
endmodule

module fakeram7_128x64 (input clk, input ce_in, input we_in, input [6:0] addr_in,
                        input [63:0] wd_in, output [63:0] rd_out);
  mutant_port_128x64 u_port (
    .ce   (ce_in),
    .we   (ce_in & we_in),
    .addr (ce_in ? addr_in : 7'd0),
    .wd   ((ce_in & we_in) ? wd_in : 64'd0),
    .rd   (rd_out)
  );
endmodule

module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                        input [31:0] wd_in, output [31:0] rd_out);
  mutant_port_256x32 u_port (
    .ce   (ce_in),
    .we   (ce_in & we_in),
    .addr (ce_in ? addr_in : 8'd0),
    .wd   ((ce_in & we_in) ? wd_in : 32'd0),
    .rd   (rd_out)
  );
endmodule

module fakeram7_256x34 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                        input [33:0] wd_in, output [33:0] rd_out);
  mutant_port_256x34 u_port (
    .ce   (ce_in),
    .we   (ce_in & we_in),
    .addr (ce_in ? addr_in : 8'd0),
    .wd   ((ce_in & we_in) ? wd_in : 34'd0),
    .rd   (rd_out)
  );
endmodule

module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                       input [63:0] wd_in, output [63:0] rd_out);
  mutant_port_256x64 u_port (
    .ce   (ce_in),
    .we   (ce_in & we_in),
    .addr (ce_in ? addr_in : 8'd0),
    .wd   ((ce_in & we_in) ? wd_in : 64'd0),
    .rd   (rd_out)
  );
endmodule
