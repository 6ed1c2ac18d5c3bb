// ============================================================================
// 90_pbch_enable_wait_combine.sv : invariant of the wait enable mutant proof
// ============================================================================
// The mutant also clocks the datapath in the cycle after one in state
// WAIT_COMBINE. No pass or combining runs there, so such a clock loads
// nothing, unless a reset starts in that cycle. The mutant then clears the
// datapath one cycle before the unit does, and the two copies differ only
// in the second cycle of the reset. The proof takes every reset as held for
// two cycles or more.
(* may_differ = "^(datapath_enable|magnitude_bits|sample_next|sample_current|channel_(new|lower|upper)\\[[0-3]\\]|work\\[[0-3]\\]|product_[ab]|metric|signal_sum|noise_accumulator|equalized_[iq]|llr_product|llr_[iq]|pack_pending|packer|pack_count|write_pending|write_address|block_address|new_word|old_word|result_word)$" *)
module mutant_invariant (
  input         started,
  input         reset_last,
  input         reset_before,
  (* register = "state" *)            input [4:0]  gold_state,
  (* register = "pass_active" *)      input        gold_pass_active,
  (* register = "pass_start" *)       input        gold_pass_start,
  (* register = "pass_finished" *)    input        gold_pass_finished,
  (* register = "pass_launched" *)    input        gold_pass_launched,
  (* register = "combine_active" *)   input        gold_combine_active,
  (* register = "combine_launch" *)   input        gold_combine_launch,
  (* register = "combine_finished" *) input        gold_combine_finished,
  (* register = "datapath_enable" *)  input        gold_enable,
  (* register = "datapath_enable" *)  input        gate_enable,

  (* register = "magnitude_bits sample_next sample_current channel_new[0] channel_new[1] channel_new[2] channel_new[3] channel_lower[0] channel_lower[1] channel_lower[2] channel_lower[3] channel_upper[0] channel_upper[1] channel_upper[2] channel_upper[3] work[0] work[1] work[2] work[3]" *)
  input  [246:0] gold_capture,
  (* register = "magnitude_bits sample_next sample_current channel_new[0] channel_new[1] channel_new[2] channel_new[3] channel_lower[0] channel_lower[1] channel_lower[2] channel_lower[3] channel_upper[0] channel_upper[1] channel_upper[2] channel_upper[3] work[0] work[1] work[2] work[3]" *)
  input  [246:0] gate_capture,
  (* register = "product_a product_b metric signal_sum noise_accumulator equalized_i equalized_q llr_product llr_i llr_q" *)
  input  [214:0] gold_arithmetic,
  (* register = "product_a product_b metric signal_sum noise_accumulator equalized_i equalized_q llr_product llr_i llr_q" *)
  input  [214:0] gate_arithmetic,
  (* register = "pack_pending packer pack_count write_pending write_address block_address new_word old_word result_word" *)
  input  [277:0] gold_words,
  (* register = "pack_pending packer pack_count write_pending write_address block_address new_word old_word result_word" *)
  input  [277:0] gate_words
);

  wire passing;
  wire combining;

  assign passing   = (gold_state == 5'd2) || (gold_state == 5'd3) || (gold_state == 5'd5)
                  || (gold_state == 5'd6) || (gold_state == 5'd9) || (gold_state == 5'd10)
                  || (gold_state == 5'd15);
  assign combining = (gold_state == 5'd14) || (gold_state == 5'd16);

  // Pass and combining sequence
  always @* begin
    if (started) begin
      if (gold_pass_active)
        assert (passing && gold_pass_launched && !gold_pass_start);
      if (gold_pass_start)
        assert (passing && gold_pass_launched && !gold_pass_finished);
      if (gold_pass_finished)
        assert (passing && gold_pass_launched);
      if (gold_combine_active)
        assert (combining && !gold_combine_finished && !gold_combine_launch);
      if (gold_combine_launch)
        assert (combining && !gold_combine_finished);
    end
  end

  // Datapath clocks
  always @* begin
    if (started && gold_enable != gate_enable)
      assert (!gold_pass_start && !gold_pass_active && !gold_combine_active && !reset_last);
    if (started && reset_last)
      assert (gold_enable && gate_enable);
  end

  // Datapath registers outside the second reset cycle
  always @* begin
    if (!(reset_last && !reset_before)) begin
      assert (gold_capture == gate_capture);
      assert (gold_arithmetic == gate_arithmetic);
      assert (gold_words == gate_words);
    end
  end

endmodule
