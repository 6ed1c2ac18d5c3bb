// ============================================================================
// 31_slot_reference_reset.sv : invariant of the slot reference mutant proof
// ============================================================================
// Slot reference 0 keeps its value through a reset in the mutant. It is read
// only for a filling slot, and slot 0 leaves state free only by a slot start,
// which writes its reference in both copies.
(* may_differ = "^slot_reference\\[0\\]$" *)
module mutant_invariant (
  (* register = "slot_state[0]" *)     input [1:0] gold_slot_state,
  (* register = "slot_reference[0]" *) input [9:0] gold_slot_reference,
  (* register = "slot_reference[0]" *) input [9:0] gate_slot_reference
);

  // Reference of a busy slot
  always @* begin
    if (gold_slot_state != 2'd0)
      assert (gold_slot_reference == gate_slot_reference);
  end

endmodule
