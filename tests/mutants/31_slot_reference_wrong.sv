// ============================================================================
// 31_slot_reference_wrong.sv : false invariant, expected to fail from reset
// ============================================================================
// Slot reference 0 is claimed equal in both copies in every cycle, which a
// reset breaks because the mutant does not clear it. The proof must report
// this invariant false.
(* may_differ = "^slot_reference\\[0\\]$" *)
module mutant_invariant (
  (* register = "slot_reference[0]" *) input [9:0] gold_slot_reference,
  (* register = "slot_reference[0]" *) input [9:0] gate_slot_reference
);

  // Reference in every cycle
  always @* begin
    assert (gold_slot_reference == gate_slot_reference);
  end

endmodule
