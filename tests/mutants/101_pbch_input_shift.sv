// ============================================================================
// 101_pbch_input_shift.sv : invariant of the input shift mutant proof
// ============================================================================
// The mutant reloads input_shift in every cycle of state MAXIMUM but the
// last, so the maximum pass quantizes its samples with a changing shift and
// the sample registers, channel values, work values and products differ
// until the store pass has refilled them. The shift itself is equal again
// from the store pass on, because the magnitudes do not change in the cycle
// in which the maximum pass finishes. In the store pass the sample is
// captured in phase 2 of each slot and moves on at the slot boundary, so
// each register is equal from the slot and phase given below.
(* may_differ = "^(input_shift|sample_next|sample_current|channel_new\\[[0-3]\\]|work\\[[0-3]\\]|product_a|product_b)$" *)
module mutant_invariant (
  input         started,
  (* register = "state" *)               input [4:0]  gold_state,
  (* register = "pass_kind" *)           input [2:0]  gold_pass_kind,
  (* register = "pass_active" *)         input        gold_pass_active,
  (* register = "pass_start" *)          input        gold_pass_start,
  (* register = "pass_finished" *)       input        gold_pass_finished,
  (* register = "pass_launched" *)       input        gold_pass_launched,
  (* register = "datapath_enable" *)     input        gold_datapath_enable,
  (* register = "phase" *)               input [2:0]  gold_phase,
  (* register = "phase_step" *)          input [7:0]  gold_phase_step,
  (* register = "generator_index" *)     input [6:0]  gold_index,
  (* register = "generator_exhausted" *) input        gold_exhausted,
  (* register = "read_kind" *)           input [2:0]  gold_read_kind,
  (* register = "read_memory" *)         input        gold_read_memory,
  (* register = "current_kind" *)        input [2:0]  gold_current_kind,
  (* register = "shift_length" *)        input [4:0]  gold_shift_length,

  (* register = "input_shift" *)         input [3:0]  gold_input_shift,
  (* register = "input_shift" *)         input [3:0]  gate_input_shift,
  (* register = "sample_next" *)         input [31:0] gold_sample_next,
  (* register = "sample_next" *)         input [31:0] gate_sample_next,
  (* register = "sample_current channel_new[0] channel_new[1] channel_new[2] channel_new[3]" *)
  input  [71:0] gold_current,
  (* register = "sample_current channel_new[0] channel_new[1] channel_new[2] channel_new[3]" *)
  input  [71:0] gate_current,
  (* register = "work[0] work[1] work[2] work[3]" *)   input [47:0] gold_work,
  (* register = "work[0] work[1] work[2] work[3]" *)   input [47:0] gate_work,
  (* register = "product_a product_b" *) input [47:0] gold_products,
  (* register = "product_a product_b" *) input [47:0] gate_products
);

  wire       passing;
  wire       maximum;
  wire       store;
  wire       maximum_busy;
  wire       store_pass;
  wire [3:0] next_shift;

  assign passing = (gold_state == 5'd2) || (gold_state == 5'd3) || (gold_state == 5'd5)
                || (gold_state == 5'd6) || (gold_state == 5'd9) || (gold_state == 5'd10)
                || (gold_state == 5'd15);
  assign maximum      = (gold_state == 5'd2);
  assign store        = (gold_state == 5'd3);
  assign maximum_busy = maximum && (gold_pass_active || gold_pass_finished);
  assign store_pass   = store && gold_pass_active;
  assign next_shift   = (gold_shift_length > 5'd6) ? (gold_shift_length[3:0] - 4'd6) : 4'd0;

  // Pass sequence
  always @* begin
    if (started) begin
      if (gold_pass_active)
        assert (passing && gold_pass_launched && gold_datapath_enable && !gold_pass_start);
      if (gold_pass_start)
        assert (passing && gold_pass_launched && !gold_pass_finished);
      if (gold_pass_finished)
        assert (passing && gold_pass_launched && !gold_pass_active && gold_datapath_enable);
      if (store)
        assert (gold_datapath_enable);
      assert (gold_phase_step == (8'd1 << gold_phase));
    end
  end

  // Entry slots of the maximum and store passes
  always @* begin
    if (started) begin
      if (maximum)
        assert (gold_pass_kind == 3'd0);
      if (store)
        assert (gold_pass_kind == 3'd1);
      if (store_pass && gold_index != 7'd0 && !gold_exhausted)
        assert (gold_read_kind == 3'd1 && !gold_read_memory);
      if ((maximum || store) && gold_pass_active)
        assert (gold_read_kind <= 3'd1 && gold_current_kind <= 3'd1);
      if (store_pass)
        assert (gold_index <= 7'd95);
      if (store_pass && gold_exhausted)
        assert (gold_index == 7'd95);
      if (store_pass && gold_index == 7'd0)
        assert (gold_read_kind == 3'd0);
      if (store_pass && gold_index <= 7'd1)
        assert (gold_current_kind == 3'd0);
    end
  end

  // Input shift
  always @* begin
    if (!maximum)
      assert (gold_input_shift == gate_input_shift);
    if (started && maximum && gold_pass_finished)
      assert (gate_input_shift == next_shift);
  end

  // Refilled registers
  always @* begin
    if (!maximum_busy && !(store && !gold_pass_finished
                           && !(gold_pass_active && ((gold_index == 7'd1 && gold_phase >= 3'd3) || gold_index >= 7'd2))))
      assert (gold_sample_next == gate_sample_next);
    if (!maximum_busy && !(store && !gold_pass_finished && !(gold_pass_active && gold_index >= 7'd2)))
      assert (gold_current == gate_current);
    if (!maximum_busy && !(store && !gold_pass_finished
                           && !(gold_pass_active && ((gold_index == 7'd2 && gold_phase >= 3'd1) || gold_index >= 7'd3))))
      assert (gold_work == gate_work);
    if (!maximum_busy && !(store && !gold_pass_finished
                           && !(gold_pass_active && ((gold_index == 7'd2 && gold_phase >= 3'd2) || gold_index >= 7'd3))))
      assert (gold_products == gate_products);
  end

endmodule
