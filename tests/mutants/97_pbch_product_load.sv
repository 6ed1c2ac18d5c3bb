// ============================================================================
// 97_pbch_product_load.sv : invariant of the product load mutant proof
// ============================================================================
// The mutant loads product_a on every datapath clock. It is read only in
// phases 2 to 5 of a pass, and phase_step rotates by one in every pass
// cycle, so the cycle before such a read is in phases 1 to 4, where both
// copies load it. The pass facts below keep the datapath clock running
// through a pass.
(* may_differ = "^product_a$" *)
module mutant_invariant (
  input        started,
  (* register = "state" *)           input [4:0] gold_state,
  (* register = "pass_active" *)     input       gold_pass_active,
  (* register = "pass_start" *)      input       gold_pass_start,
  (* register = "pass_finished" *)   input       gold_pass_finished,
  (* register = "pass_launched" *)   input       gold_pass_launched,
  (* register = "datapath_enable" *) input       gold_datapath_enable,
  (* register = "phase_step" *)      input [7:0] gold_phase_step,
  (* register = "product_a" *)       input [23:0] gold_product_a,
  (* register = "product_a" *)       input [23:0] gate_product_a
);

  wire passing;

  // Pass states
  assign passing = (gold_state == 5'd2) || (gold_state == 5'd3) || (gold_state == 5'd5)
                || (gold_state == 5'd6) || (gold_state == 5'd9) || (gold_state == 5'd10)
                || (gold_state == 5'd15);

  // Pass sequence
  always @* begin
    if (started) begin
      if (gold_pass_active)
        assert (passing && gold_pass_launched && gold_datapath_enable);
      if (gold_pass_start)
        assert (passing && gold_pass_launched && !gold_pass_finished);
      if (gold_pass_finished)
        assert (passing && gold_pass_launched && !gold_pass_active);
    end
  end

  // Product read in phases 2 to 5
  always @* begin
    if (gold_pass_active && (|gold_phase_step[5:2]))
      assert (gold_product_a == gate_product_a);
  end

endmodule
