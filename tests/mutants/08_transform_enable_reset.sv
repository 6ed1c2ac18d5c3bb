// ============================================================================
// 08_transform_enable_reset.sv : invariant of the transform enable mutant proof
// ============================================================================
// The mutant clocks the datapath in every cycle outside reset, so its
// datapath registers differ from the unit's until a stage refills them. In
// cycle c of the first stage, the twiddle, operand and first read registers
// are equal from cycle 3, the products from cycle 4 and the butterfly
// registers from cycle 5, which is the first bank write. In the later stages
// every one of them is equal.
(* may_differ = "^(datapath_enable|operand_top|bottom_second|top_second|result_first|result_first_bottom|(real|imag)_(cosine|sine)_product|(real|imag)_bottom_[iq]|(real|imag)_(cosine|sine))$" *)
module mutant_invariant (
  input         started,
  (* register = "state" *)          input [1:0]  gold_state,
  (* register = "stage" *)          input [2:0]  gold_stage,
  (* register = "cycle" *)          input [8:0]  gold_cycle,
  (* register = "datapath_enable" *) input        gold_enable,
  (* register = "datapath_enable" *) input        gate_enable,

  (* register = "real_cosine real_sine imag_cosine imag_sine operand_top bottom_second" *)
  input  [159:0] gold_reads,
  (* register = "real_cosine real_sine imag_cosine imag_sine operand_top bottom_second" *)
  input  [159:0] gate_reads,
  (* register = "real_bottom_i real_bottom_q imag_bottom_i imag_bottom_q" *)
  input  [63:0]  gold_operands,
  (* register = "real_bottom_i real_bottom_q imag_bottom_i imag_bottom_q" *)
  input  [63:0]  gate_operands,
  (* register = "real_cosine_product real_sine_product imag_cosine_product imag_sine_product" *)
  input  [127:0] gold_products,
  (* register = "real_cosine_product real_sine_product imag_cosine_product imag_sine_product" *)
  input  [127:0] gate_products,
  (* register = "top_second result_first result_first_bottom" *)
  input  [95:0]  gold_results,
  (* register = "top_second result_first result_first_bottom" *)
  input  [95:0]  gate_results
);

  wire staging;
  wire later;

  assign staging = (gold_state == 2'd2);
  assign later   = staging && (gold_stage != 3'd0);

  // Datapath clock inside a stage
  always @* begin
    if (started && staging && (later || gold_cycle != 9'd0)) begin
      assert (gold_enable);
      assert (gate_enable);
    end
  end

  // Refilled registers
  always @* begin
    if (later || (staging && gold_cycle >= 9'd3)) begin
      assert (gold_reads == gate_reads);
      assert (gold_operands == gate_operands);
    end
    if (later || (staging && gold_cycle >= 9'd4))
      assert (gold_products == gate_products);
    if (later || (staging && gold_cycle >= 9'd5))
      assert (gold_results == gate_results);
  end

endmodule
