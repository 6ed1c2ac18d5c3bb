// ============================================================================
// cse_tb_rules.svh : two runs of interface rule checks
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================
  // Cell reports in the order taken
  function automatic void cell_reports(input int first_report, output int identity[$], output int end_index[$],
                                       output int slot[$]);
    int report;
    identity.delete();
    end_index.delete();
    slot.delete();
    for (report = first_report; report < reports.size(); report++)
      if (reports[report][63:60] == 4'h1) begin
        identity.push_back(int'(reports[report][59:50]));
        end_index.push_back(int'(reports[report][46:35]));
        slot.push_back(int'(reports[report][2:1]));
      end
  endfunction

  function automatic bit drop_reported(input int first_report, input int end_index, input int reason);
    int report;
    for (report = first_report; report < reports.size(); report++)
      if (reports[report][63:60] == 4'h3 && int'(reports[report][59:48]) == end_index % 4096 &&
          int'(reports[report][27:26]) == reason)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string cell_list_text(input int identity[$], input int end_index[$]);
    string text;
    int    index;
    if (identity.size() == 0)
      return "none";
    text = $sformatf("%0d (end %0d)", identity[0], end_index[0]);
    for (index = 1; index < identity.size(); index++)
      text = {text, $sformatf(", %0d (end %0d)", identity[index], end_index[index])};
    return text;
  endfunction

  function automatic string slot_text(input int first_slot, input int last_slot);
    string        text;
    int           slot;
    logic [127:0] header;
    if (last_slot <= first_slot)
      return "none";
    text = "";
    for (slot = first_slot; slot < last_slot; slot++) begin
      header = llr_headers[slot];
      if (slot > first_slot)
        text = {text, ", "};
      text = {text, $sformatf("cell %0d slot %0d blocks %0d", header[9:0], header[34:33], header[32:25])};
    end
    return text;
  endfunction

  // Wait for a sample count, woken by the driver's counts
  task automatic driver_wait_count(input int count, input real timeout_us);
    driver_deadline(timeout_us);
    wait (driver_sent >= count || driver_late);
    if (driver_sent < count)
      abort_run($sformatf("sample driver reached %0d of %0d samples in %0.0f us", driver_sent, count, timeout_us));
  endtask

  // Watchdog limit from now, since a part can start late in its run
  function automatic void watchdog_after(input real limit_us);
    watchdog_us = $realtime / 1000.0 + limit_us;
  endfunction

  // ==========================================================================
  // Alternation with an idle chain
  // ==========================================================================
  // In every burst cell 400's block ends 5 samples before cell 599's, and
  // the chain of the burst before has ended, so 400's candidate finds the
  // chain idle. The order is checked from the scenario of the case, not
  // from expected.txt.
  task automatic check_alternation();
    localparam int FIRST_END = 283;
    localparam int GAP       = 5;
    localparam int BURSTS    = 3;
    int identity[$];
    int end_index[$];
    int slot[$];
    int sent;
    int period;
    int burst;
    int served;
    int served_end;
    int other_end;
    load_case("alternation", "setup.txt");
    period = int'(case_burst_period);
    watchdog_after(300.0 + 1.5 * stream_us(sample_words.size(), case_rate()));
    start_engine();
    run_stream_only(case_rate(), sent);

    // Served cells, one in each burst
    cell_reports(0, identity, end_index, slot);
    note($sformatf("alternation: cells served in order %s", cell_list_text(identity, end_index)));
    for (burst = 0; burst < BURSTS; burst++) begin
      served     = (burst % 2 == 0) ? 400 : 599;
      served_end = FIRST_END + burst * period + ((served == 599) ? GAP : 0);
      other_end  = FIRST_END + burst * period + ((served == 599) ? 0 : GAP);
      if (burst < identity.size())
        check(identity[burst] == served && end_index[burst] == served_end % 4096,
              $sformatf("burst %0d served cell %0d (end %0d), expected cell %0d (end %0d)", burst + 1,
                        identity[burst], end_index[burst], served, served_end));
      else
        check(1'b0, $sformatf("burst %0d served no cell, expected cell %0d (end %0d)", burst + 1, served, served_end));
      check(drop_reported(0, other_end, 0),
            $sformatf("burst %0d: no drop report with reason 0 for the block of cell %0d ending on %0d", burst + 1,
                      (served == 599) ? 400 : 599, other_end));
    end
    check(identity.size() == BURSTS, $sformatf("%0d cell reports for %0d bursts", identity.size(), BURSTS));

    check_counters(sent, scalar_int("drops", 0), "alternation");
    score_case(0, 0, SCORE_PLAIN, -1);
  endtask

  // ==========================================================================
  // Cells served in turn
  // ==========================================================================
  // Every cell of the case sends one block in each burst, ending on
  // first_end + burst * BURST_PERIOD + shift[burst]. served_cell and
  // served_burst give the expected cell reports in order, and every other
  // block must be dropped as late. A burst's reports are those whose end
  // index is one of that burst's block ends.

  // A reported end index is taken back to the stream sample nearest the
  // burst's blocks, since reports carry it modulo 4096.
  function automatic int stream_sample(input int end_index, input int near);
    int sample;
    sample = end_index;
    while (sample + 2048 < near)
      sample = sample + 4096;
    return sample;
  endfunction

  function automatic int block_end(input int first_end, input int burst, input int shift);
    return first_end + burst * int'(case_burst_period) + shift;
  endfunction

  function automatic string served_text(input int identity[$], input int ends[$]);
    string text;
    int    index;
    if (identity.size() == 0)
      return "no cell";
    text = $sformatf("cell %0d (end %0d)", identity[0], ends[0]);
    for (index = 1; index < identity.size(); index++)
      text = {text, $sformatf(" then cell %0d (end %0d)", identity[index], ends[index])};
    return text;
  endfunction

  function automatic bit same_list(input int first[$], input int second[$]);
    int index;
    if (first.size() != second.size())
      return 1'b0;
    for (index = 0; index < first.size(); index++)
      if (first[index] != second[index])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_turns(input string name, input int cell_id[$], input int first_end[$], input int shift[$],
                             input int served_cell[$], input int served_burst[$]);
    int          identity[$];
    int          end_index[$];
    int          slot[$];
    int          found_cell[$];
    int          found_end[$];
    int          expected_cell[$];
    int          expected_end[$];
    int          sent;
    int          burst;
    int          member;
    int          report;
    int          index;
    int          near;
    int          blocks;
    int          drops;
    bit          listed;
    logic [63:0] admitted;
    load_case(name, "setup.txt");
    watchdog_after(300.0 + 1.5 * stream_us(sample_words.size(), case_rate()));
    start_engine();
    run_stream_only(case_rate(), sent);

    // Cells served in each burst, in order
    cell_reports(0, identity, end_index, slot);
    note($sformatf("%s: cells served in order %s", name, cell_list_text(identity, end_index)));
    blocks = 0;
    for (burst = 0; burst < shift.size(); burst++) begin
      near = block_end(first_end[0], burst, shift[burst]);
      found_cell.delete();
      found_end.delete();
      for (report = 0; report < identity.size(); report++)
        for (member = 0; member < cell_id.size(); member++)
          if (end_index[report] == block_end(first_end[member], burst, shift[burst]) % 4096) begin
            found_cell.push_back(identity[report]);
            found_end.push_back(stream_sample(end_index[report], near));
          end
      expected_cell.delete();
      expected_end.delete();
      for (index = 0; index < served_cell.size(); index++)
        if (served_burst[index] == burst)
          for (member = 0; member < cell_id.size(); member++)
            if (cell_id[member] == served_cell[index]) begin
              expected_cell.push_back(cell_id[member]);
              expected_end.push_back(block_end(first_end[member], burst, shift[burst]));
            end
      check(same_list(found_cell, expected_cell) && same_list(found_end, expected_end),
            $sformatf("burst %0d served %s, expected %s", burst + 1, served_text(found_cell, found_end),
                      served_text(expected_cell, expected_end)));

      // Every other block of the burst dropped as late
      for (member = 0; member < cell_id.size(); member++) begin
        blocks = blocks + 1;
        listed = 1'b0;
        for (index = 0; index < expected_cell.size(); index++)
          if (expected_cell[index] == cell_id[member])
            listed = 1'b1;
        if (!listed)
          check(drop_reported(0, block_end(first_end[member], burst, shift[burst]), 0),
                $sformatf("burst %0d: no drop report with reason 0 for the block of cell %0d ending on %0d", burst + 1,
                          cell_id[member], block_end(first_end[member], burst, shift[burst])));
      end
    end
    check(identity.size() == served_cell.size(),
          $sformatf("%s: %0d cell reports, expected %0d", name, identity.size(), served_cell.size()));

    // Admissions and drops against the reports
    drops = count_reports(0, 4'h3);
    ring_speed(1'b1);
    read_register(REG_ADMIT_COUNT, admitted);
    ring_speed(1'b0);
    check(int'(admitted[15:0]) == identity.size() && int'(admitted[31:16]) == drops,
          $sformatf("%s: ADMIT_COUNT 0x%h with %0d cell reports and %0d drop reports", name, admitted, identity.size(),
                    drops));
    check(drops == blocks - served_cell.size(),
          $sformatf("%s: %0d drop reports for %0d blocks not served", name, drops, blocks - served_cell.size()));

    check_counters(sent, scalar_int("drops", 0), name);
    score_case(0, 0, SCORE_PLAIN, -1);
  endtask

  // ==========================================================================
  // Alternation with blocks far apart
  // ==========================================================================
  // Cell 599's block ends 34 samples before cell 400's in every burst, too
  // far apart for the wait of an idle chain, so 400's candidate always finds
  // the chain busy with 599's. The cells must still be served in turn, the
  // earlier one first. Both blocks of the fourth burst come a sample later.
  task automatic check_alternation_far();
    int cell_id[$];
    int first_end[$];
    int shift[$];
    int served_cell[$];
    int served_burst[$];
    cell_id      = '{599, 400};
    first_end    = '{424, 458};
    shift        = '{0, 0, 0, 1};
    served_cell  = '{599, 400, 599, 400};
    served_burst = '{0, 1, 2, 3};
    check_turns("alternation_far", cell_id, first_end, shift, served_cell, served_burst);
  endtask

  // ==========================================================================
  // Admission wait with the stronger block later
  // ==========================================================================
  // Cell 599's block ends 5 samples after cell 400's in every burst and is
  // the stronger, and the chain is idle when each burst's blocks arrive.
  // 400's candidate must wait for 599's held candidate, and the two are
  // then chosen together, which serves 599 in the first burst.
  task automatic check_stronger_later();
    int cell_id[$];
    int first_end[$];
    int shift[$];
    int served_cell[$];
    int served_burst[$];
    cell_id      = '{400, 599};
    first_end    = '{283, 288};
    shift        = '{0, 0};
    served_cell  = '{599, 400};
    served_burst = '{0, 1};
    check_turns("stronger_later", cell_id, first_end, shift, served_cell, served_burst);
  endtask

  // ==========================================================================
  // Turns with blocks that move between bursts
  // ==========================================================================
  // Cell 599's block ends 34 samples before cell 400's, and both move by
  // one or two samples from one burst to the next. A refused timing stays
  // listed when its block comes a sample earlier, so the cells must still
  // be served in turn, the earlier one first.
  task automatic check_moving_ends();
    int cell_id[$];
    int first_end[$];
    int shift[$];
    int served_cell[$];
    int served_burst[$];
    cell_id      = '{599, 400};
    first_end    = '{424, 458};
    shift        = '{0, -1, 1, 0};
    served_cell  = '{599, 400, 599, 400};
    served_burst = '{0, 1, 2, 3};
    check_turns("moving_ends", cell_id, first_end, shift, served_cell, served_burst);
  endtask

  // ==========================================================================
  // A cell well before an overlapping pair
  // ==========================================================================
  // Cell 867's block ends 700 samples before the pair of cells 599 and 400,
  // whose blocks end 5 samples apart. The pair waits behind 867's chain in
  // every burst and takes turns, the stronger 400 first. 867 lies beyond
  // the distance at which a candidate yields to a listed timing, so it is
  // served in every burst although the pair's refused timing is listed.
  task automatic check_earlier_cell();
    int cell_id[$];
    int first_end[$];
    int shift[$];
    int served_cell[$];
    int served_burst[$];
    cell_id      = '{867, 599, 400};
    first_end    = '{424, 1124, 1129};
    shift        = '{0, 1, -1};
    served_cell  = '{867, 400, 867, 599, 867, 400};
    served_burst = '{0, 0, 1, 1, 2, 2};
    check_turns("earlier_cell", cell_id, first_end, shift, served_cell, served_burst);
  endtask

  // ==========================================================================
  // Turns judged by rule
  // ==========================================================================
  // Where a burst's outcome depends on the chain's end within a few samples,
  // a part judges the rule, not a list of cells. Every block of the case is
  // either reported as a cell or dropped with reason 0, every drop report
  // comes once, and no cell goes unserved in two bursts running.
  // block_cell, block_burst and block_end list the blocks of the case.
  function automatic int block_of(input int identity, input int end_index, input int block_cell[$], input int block_end[$]);
    int block;
    for (block = 0; block < block_end.size(); block++)
      if ((identity < 0 || block_cell[block] == identity) && block_end[block] % 4096 == end_index)
        return block;
    return -1;
  endfunction

  task automatic check_turn_rule(input string name, input int block_cell[$], input int block_burst[$],
                                 input int block_end[$]);
    int          identity[$];
    int          end_index[$];
    int          slot[$];
    int          served[$];
    int          dropped[$];
    int          sent;
    int          block;
    int          other;
    int          report;
    int          earlier;
    int          late_drops;
    logic [63:0] word;
    logic [63:0] admitted;
    load_case(name, "setup.txt");
    watchdog_after(300.0 + 1.5 * stream_us(sample_words.size(), case_rate()));
    start_engine();
    run_stream_only(case_rate(), sent);

    cell_reports(0, identity, end_index, slot);
    note($sformatf("%s: cells served in order %s", name, cell_list_text(identity, end_index)));
    for (block = 0; block < block_end.size(); block++) begin
      served.push_back(0);
      dropped.push_back(0);
    end

    // Cell reports against the blocks
    for (report = 0; report < identity.size(); report++) begin
      block = block_of(identity[report], end_index[report], block_cell, block_end);
      check(block >= 0, $sformatf("%s: cell %0d reported with end %0d, which no block of the case has", name,
                                  identity[report], end_index[report]));
      if (block >= 0)
        served[block] = served[block] + 1;
    end

    // Drop reports, each sent once
    late_drops = 0;
    for (report = 0; report < reports.size(); report++) begin
      word = reports[report];
      if (word[63:60] != 4'h3)
        continue;
      for (earlier = 0; earlier < report; earlier++)
        if (reports[earlier][63:60] == 4'h3 && reports[earlier][59:44] == word[59:44])
          check(1'b0, $sformatf("%s: drop report %h (end %0d, hypothesis %0d, reason %0d) sent twice, as reports %0d and %0d",
                                name, word, word[59:48], word[47:44], word[27:26], earlier + 1, report + 1));
      if (word[27:26] != 2'd0) begin
        check(1'b0, $sformatf("%s: drop report %h with reason %0d", name, word, word[27:26]));
        continue;
      end
      late_drops = late_drops + 1;
      block = block_of(-1, int'(word[59:48]), block_cell, block_end);
      check(block >= 0, $sformatf("%s: drop report of end %0d, which no block of the case has", name, word[59:48]));
      if (block >= 0)
        dropped[block] = dropped[block] + 1;
    end

    // Every block served or dropped, once
    for (block = 0; block < block_end.size(); block++)
      check(served[block] + dropped[block] == 1,
            $sformatf("burst %0d: block of cell %0d ending on %0d has %0d cell reports and %0d drop reports of reason 0",
                      block_burst[block] + 1, block_cell[block], block_end[block], served[block], dropped[block]));

    // No cell unserved in two bursts running
    for (block = 0; block < block_end.size(); block++)
      for (other = 0; other < block_end.size(); other++)
        if (block_cell[other] == block_cell[block] && block_burst[other] == block_burst[block] + 1 &&
            served[block] == 0 && served[other] == 0)
          check(1'b0, $sformatf("cell %0d served in neither burst %0d nor burst %0d (ends %0d and %0d)", block_cell[block],
                                block_burst[block] + 1, block_burst[other] + 1, block_end[block], block_end[other]));

    // Admissions and drops against the reports
    ring_speed(1'b1);
    read_register(REG_ADMIT_COUNT, admitted);
    ring_speed(1'b0);
    check(int'(admitted[15:0]) == identity.size() && int'(admitted[31:16]) == late_drops,
          $sformatf("%s: ADMIT_COUNT 0x%h with %0d cell reports and %0d drop reports of reason 0", name, admitted,
                    identity.size(), late_drops));

    check_counters(sent, scalar_int("drops", 0), name);
    score_case(0, 0, SCORE_RULE, -1);
  endtask

  // ==========================================================================
  // Turns of blocks 651 to 661 samples apart
  // ==========================================================================
  // Cell 599's block (index 7) keeps the chain busy for about 916 samples,
  // and cell 400's block ends 657, 652 and 659 samples after it, so 400's
  // candidate is refused in a burst in which the chain ends late. 400's
  // refused timing lies 656 samples after 599's next block, so 599 must
  // yield to it there. Whether a burst serves one cell or both depends on
  // the chain's end within a few samples, so the rule is judged.
  task automatic check_yield_reach();
    int block_cell[$];
    int block_burst[$];
    int block_end[$];
    block_cell  = '{599, 599, 599, 400, 400, 400};
    block_burst = '{0, 1, 2, 0, 1, 2};
    block_end   = '{425, 2351, 4274, 1082, 3003, 4933};
    check_turn_rule("yield_reach", block_cell, block_burst, block_end);
  endtask

  // ==========================================================================
  // One drop report for a candidate that expires as a choice starts
  // ==========================================================================
  // Cell 599's chain becomes free in the quarter cycle in which cell 400's
  // candidate, the only one waiting, passes its admission limit and leaves
  // the queue. The choice that starts in that cycle finds no candidate, and
  // 400's block must have exactly one drop report.
  task automatic check_drop_once();
    int block_cell[$];
    int block_burst[$];
    int block_end[$];
    block_cell  = '{599, 400};
    block_burst = '{0, 0};
    block_end   = '{424, 1077};
    check_turn_rule("drop_once", block_cell, block_burst, block_end);
  endtask

  // ==========================================================================
  // Slot decision of a fifth cell
  // ==========================================================================
  // Five cells fill the four slots in one burst, and cell 753 sends a second
  // block after the fifth cell's. The slots sent before the burst ends are
  // those closed by the fifth cell's slot decision.
  task automatic check_slot_eviction();
    int           order[6];
    int           ends[6];
    int           later_cell[4];
    int           later_blocks[4];
    int           identity[$];
    int           end_index[$];
    int           slot[$];
    int           count;
    int           period;
    int           index;
    int           early;
    real          rate;
    logic [127:0] header;
    order        = '{581, 753, 529, 676, 83, 753};
    ends         = '{283, 1003, 1723, 2443, 3163, 3883};
    later_cell   = '{753, 529, 676, 83};
    later_blocks = '{2, 1, 1, 1};
    load_case("slot_eviction", "setup.txt");
    rate   = case_rate();
    count  = sample_words.size();
    period = int'(case_burst_period);
    watchdog_after(300.0 + 1.5 * stream_us(count, rate));
    start_engine();
    driver_start(0, count, rate, 0);
    setup_in_stream(1'b1);

    // The burst ends with sample period - 1
    driver_wait_count(period - 1, stream_us(period, rate) * 1.5 + 100.0);
    early = llr_headers.size();
    note($sformatf("slot_eviction: slots sent before the burst end: %s", slot_text(0, early)));
    driver_wait_done(stream_us(count, rate) * 1.5 + 100.0);
    wait_idle();
    note($sformatf("slot_eviction: slots sent at the burst end: %s", slot_text(early, llr_headers.size())));

    // Only the oldest slot closed by the fifth cell
    header = (early > 0) ? llr_headers[0] : '0;
    check(early == 1 && header[9:0] == 10'd581 && header[32:25] == 8'd1,
          $sformatf("%0d LLR slots sent before the burst end (%s), expected only cell 581's slot of one block", early,
                    slot_text(0, early)));

    // Cells in the order of their blocks
    cell_reports(0, identity, end_index, slot);
    note($sformatf("slot_eviction: cells served in order %s", cell_list_text(identity, end_index)));
    for (index = 0; index < 6; index++)
      check(index < identity.size() && identity[index] == order[index] && end_index[index] == ends[index],
            $sformatf("cell report %0d is not of cell %0d ending on %0d (served: %s)", index + 1, order[index], ends[index],
                      cell_list_text(identity, end_index)));
    if (identity.size() == 6)
      check(slot[5] == slot[1], $sformatf("cell 753's second block took slot %0d, its first block slot %0d", slot[5], slot[1]));

    // Filling slots sent at the burst end, oldest first
    check(llr_headers.size() - early == 4,
          $sformatf("%0d LLR slots sent at the burst end (%s), expected 4", llr_headers.size() - early,
                    slot_text(early, llr_headers.size())));
    for (index = 0; index < 4 && early + index < llr_headers.size(); index++) begin
      header = llr_headers[early + index];
      check(header[9:0] == 10'(later_cell[index]) && header[32:25] == 8'(later_blocks[index]) && header[24:21] == 4'd1,
            $sformatf("slot %0d sent at the burst end is of cell %0d with %0d blocks, expected cell %0d with %0d",
                      index + 1, header[9:0], header[32:25], later_cell[index], later_blocks[index]));
    end

    check_counters(count, scalar_int("drops", 0), "slot_eviction");
    score_case(0, 0, SCORE_PLAIN, -1);
  endtask

  // ==========================================================================
  // Length of the raised threshold
  // ==========================================================================
  // The part takes the candidates of the listed windows by the rule of the
  // interface, with one effective threshold for each primary sequence, and
  // finds the candidate that the case places PEAK_HOLD + 1 windows after the
  // one before it. No unlisted window exceeds THRESHOLD. Each bank holds the
  // records of its parity in window order from word 0 after the reset, and
  // the word after the last one must keep its earlier contents.
  task automatic check_peak_hold();
    int          metric[int];
    bit          listed[int];
    int          windows[$];
    int          expected_end[$];
    int          expected_hyp[$];
    int          expected_metric[$];
    int          held_end[3];
    int          held_metric[3];
    int          hold;
    int          threshold;
    int          window;
    int          hypothesis;
    int          primary;
    int          effective;
    int          best_hyp;
    int          best_metric;
    int          index;
    int          other;
    int          later;
    int          bank;
    int          count[2];
    int          sent;
    bit          found;
    logic [63:0] earlier[2];
    logic [63:0] value;
    logic [33:0] records[2][$];
    load_case("peak_hold", "setup.txt");
    if (window_end.size() == 0)
      abort_run("the peak_hold case lists no window metrics");
    hold      = int'(case_peak_hold[7:0]);
    threshold = int'(case_threshold[15:0]);

    // Expected candidates
    for (index = 0; index < window_end.size(); index++) begin
      if (!listed.exists(window_end[index]))
        windows.push_back(window_end[index]);
      listed[window_end[index]] = 1'b1;
      metric[window_end[index] * 16 + window_hypothesis[index]] = window_metric[index];
    end
    windows.sort();
    held_end = '{-100000, -100000, -100000};
    held_metric = '{0, 0, 0};
    foreach (windows[index]) begin
      window      = windows[index];
      best_hyp    = -1;
      best_metric = -1;
      for (hypothesis = 0; hypothesis < 15; hypothesis++) begin
        if (!case_mask[hypothesis] || !metric.exists(window * 16 + hypothesis))
          continue;
        primary   = hypothesis / 5;
        effective = (window - held_end[primary] <= hold) ? held_metric[primary] : threshold;
        if (metric[window * 16 + hypothesis] > effective && metric[window * 16 + hypothesis] > best_metric) begin
          best_hyp    = hypothesis;
          best_metric = metric[window * 16 + hypothesis];
        end
      end
      if (best_hyp >= 0) begin
        expected_end.push_back(window);
        expected_hyp.push_back(best_hyp);
        expected_metric.push_back(best_metric);
        held_end[best_hyp / 5]    = window;
        held_metric[best_hyp / 5] = best_metric;
      end
    end
    later = -1;
    for (index = 0; index < expected_end.size(); index++)
      for (other = 0; other < index; other++)
        if (expected_hyp[other] / 5 == expected_hyp[index] / 5 && expected_end[index] == expected_end[other] + hold + 1)
          later = index;
    if (later < 0)
      abort_run($sformatf("the case gives no candidate %0d windows after another of its sequence", hold + 1));
    count = '{0, 0};
    foreach (expected_end[index])
      count[expected_end[index] % 2]++;
    note($sformatf("peak_hold: %0d candidates expected, window %0d hyp %0d metric %0d is PEAK_HOLD + 1 after the last",
                   expected_end.size(), expected_end[later], expected_hyp[later], expected_metric[later]));

    // Stream from the engine start
    watchdog_after(300.0 + 1.5 * stream_us(sample_words.size(), case_rate()));
    start_engine();
    ring_speed(1'b1);
    for (bank = 0; bank < 2; bank++)
      read_register(WINDOW_CANDIDATE + 16'(bank * 256 + count[bank]), earlier[bank]);
    ring_speed(1'b0);
    run_stream_only(case_rate(), sent);

    // Candidate records
    ring_speed(1'b1);
    for (bank = 0; bank < 2; bank++)
      for (index = 0; index <= count[bank]; index++) begin
        read_register(WINDOW_CANDIDATE + 16'(bank * 256 + index), value);
        records[bank].push_back(value[33:0]);
      end
    ring_speed(1'b0);

    // The candidate after the hold
    bank  = expected_end[later] % 2;
    found = 1'b0;
    for (index = 0; index < count[bank]; index++)
      if (int'(records[bank][index][27:16]) == expected_end[later] % 4096 &&
          int'(records[bank][index][31:28]) / 5 == expected_hyp[later] / 5)
        found = 1'b1;
    check(found, $sformatf("no candidate in window %0d, PEAK_HOLD + 1 after the candidate of its sequence in window %0d",
                           expected_end[later], expected_end[later] - hold - 1));
    check(drop_reported(0, expected_end[later], 0),
          $sformatf("no drop report with reason 0 for the candidate of window %0d behind the chain", expected_end[later]));

    // Every record of the stream
    for (bank = 0; bank < 2; bank++) begin
      other = 0;
      for (index = 0; index < expected_end.size(); index++) begin
        if (expected_end[index] % 2 != bank)
          continue;
        check(records[bank][other] == {1'(bank), 1'(expected_metric[index] == 65535), 4'(expected_hyp[index]),
                                       12'(expected_end[index] % 4096), 16'(expected_metric[index])},
              $sformatf("candidate bank %0d word %0d reads 0x%h, expected window %0d hyp %0d metric %0d", bank, other,
                        records[bank][other], expected_end[index], expected_hyp[index], expected_metric[index]));
        other = other + 1;
      end
      check(records[bank][count[bank]] == earlier[bank][33:0],
            $sformatf("candidate bank %0d word %0d, after the last expected record, changed from 0x%h to 0x%h", bank,
                      count[bank], earlier[bank][33:0], records[bank][count[bank]]));
    end

    check_counters(sent, scalar_int("drops", 0), "peak_hold");
    score_case(0, 0, SCORE_PLAIN, -1);
  endtask

  // Case stream after start_engine
  task automatic run_stream_only(input real rate_msps, output int sent);
    int count;
    count = sample_words.size();
    driver_start(0, count, rate_msps, 0);
    setup_in_stream(1'b1);
    driver_wait_done(stream_us(count, rate_msps) * 1.5 + 100.0);
    sent = count;
    wait_idle();
  endtask

  // ==========================================================================
  // Replica reads while samples arrive fast
  // ==========================================================================
  // Group A reads every replica word once in a sweep of 256 steps, so a
  // replica read is performed within 256 core cycles of reaching the array
  // at any sample spacing (Array Unit Specification, section 4.10). The
  // time from the read's answer to the poll that collects its data is
  // bounded by that sweep and 48 ring cycles: 32 for the crossing both ways
  // and the two polls that a read takes with the search stopped, and 16
  // more, one poll, because the data can arrive just after a poll has
  // passed byte 1. The part also prints the time with the search stopped.
  localparam int REPLICA_SWEEP_CYCLES = 256;
  localparam int REPLICA_RING_CYCLES  = 48;
  localparam int REPLICA_POLL_LIMIT   = 2000;

  function automatic int replica_bound();
    return REPLICA_SWEEP_CYCLES + int'($ceil(REPLICA_RING_CYCLES * RING_PERIOD_NS / core_period_ns));
  endfunction

  // Read with back-to-back polls, timed from the read's answer
  task automatic timed_read(input logic [15:0] address, input string label, output logic [63:0] data,
                            output longint cycles);
    frame_t     answer;
    logic [7:0] status;
    logic [5:0] tag;
    longint     start;
    int         polls;
    tag  = next_tag();
    data = 64'd0;
    ring_exchange(make_frame(8'd0, COMMAND_READ, tag, address, 64'd0), answer, status);
    start  = core_cycle;
    cycles = -1;
    if (status != STATUS_ACCEPTED) begin
      check(1'b0, $sformatf("%s: read of 0x%04h answered %s", label, address, status_name(status)));
      return;
    end
    polls = 0;
    do begin
      ring_exchange(make_frame(8'd0, COMMAND_POLL, 6'd0, 16'd0, 64'd0), answer, status);
      polls = polls + 1;
    end while (status == STATUS_PENDING && polls < REPLICA_POLL_LIMIT);
    cycles = core_cycle - start;
    if (status != STATUS_DATA_VALID) begin
      check(1'b0, $sformatf("%s: poll for the read of 0x%04h answered %s after %0d core cycles", label, address,
                            status_name(status), cycles));
      return;
    end
    check(answer[93:88] == tag, $sformatf("%s: poll returned tag %0d for the read with tag %0d", label, answer[93:88], tag));
    data = frame_data(answer);
  endtask

  // Replica read, then STATUS, both while the stream runs
  task automatic replica_read_in_stream(input int word, input string label, input bit overload);
    logic [63:0] value;
    longint      cycles;
    int          bound;
    bound = replica_bound();
    timed_read(WINDOW_REPLICA + 16'(word), label, value, cycles);
    note($sformatf("%s: replica word %0d collected %0d core cycles after the read was accepted (bound %0d), %0d samples sent",
                   label, word, cycles, bound, driver_sent));
    check(cycles >= 0 && cycles <= bound,
          $sformatf("%s: replica read collected %0d core cycles after it was accepted, bound %0d", label, cycles, bound));
    check(value == {34'd0, case_replica[word][29:0]}, $sformatf("%s: replica word %0d reads 0x%h, written 0x%h", label,
                                                             word, value, case_replica[word]));

    timed_read(REG_STATUS, {label, ", STATUS"}, value, cycles);
    note($sformatf("%s: STATUS 0x%h collected %0d core cycles after the read was accepted", label, value, cycles));
    check(cycles >= 0 && cycles <= bound,
          $sformatf("%s: STATUS read collected %0d core cycles after it was accepted, bound %0d", label, cycles, bound));
    check(driver_sent < driver_limit, $sformatf("%s: STATUS collected only after the stream ended", label));
    check(value[1:0] == 2'b11 && value[2] == overload,
          $sformatf("%s: STATUS 0x%h while samples arrive, overrun %0d expected", label, value, overload));
    if (overload) begin
      timed_read(REG_DROP_COUNT, {label, ", DROP_COUNT"}, value, cycles);
      note($sformatf("%s: DROP_COUNT %0d collected %0d core cycles after the read was accepted", label, value, cycles));
      check(value != 64'd0 && driver_sent < driver_limit,
            $sformatf("%s: DROP_COUNT %0d collected with %0d of %0d samples sent", label, value, driver_sent,
                      driver_limit));
    end
  endtask

  // No hypothesis is enabled, so the samples are zero. The two replica words
  // that are read are written while the search is stopped.
  task automatic check_replica_read();
    localparam int STEADY_SAMPLES   = 300;
    localparam int SLOW_SAMPLES     = 340;
    localparam int OVERLOAD_WAIT    = 50;
    localparam int OVERLOAD_SAMPLES = 2000;
    int          index;
    int          words[2];
    int          total;
    logic [63:0] value;
    longint      cycles;
    watchdog_after(200.0);
    words = '{37, 200};
    for (index = 0; index < 256; index++)
      case_replica[index] = 64'd0;
    case_replica[words[0]] = 64'h0000_0000_2A5A_C3F1;
    case_replica[words[1]] = 64'h0000_0000_15A5_3C0E;
    sample_words.delete();
    driver_wrap = 1'b0;
    start_engine();

    // Ring round trip with the search stopped
    timed_read(REG_STATUS, "search stopped", value, cycles);
    note($sformatf("search stopped: STATUS collected %0d core cycles after the read was accepted", cycles));
    ring_speed(1'b1);
    write_register(REG_HYPOTHESIS_MASK, 64'd0);
    for (index = 0; index < 2; index++)
      write_register(WINDOW_REPLICA + 16'(words[index]), case_replica[words[index]]);
    ring_speed(1'b0);
    timed_read(WINDOW_REPLICA + 16'(words[0]), "search stopped", value, cycles);
    note($sformatf("search stopped: replica word %0d collected %0d core cycles after the read was accepted",
                   words[0], cycles));
    write_register(REG_CONTROL, 64'd1);

    // Samples 128 core cycles apart, with group A caught up
    driver_start(0, SLOW_SAMPLES, 7.68, 0);
    driver_spacing = 64'(ARRAY_CYCLES) <<< 16;
    driver_wait_count(STEADY_SAMPLES, 100.0);
    replica_read_in_stream(words[0], "128-cycle spacing", 1'b0);
    driver_wait_done(100.0);

    // Samples 4 core cycles apart, with four waiting
    driver_start(SLOW_SAMPLES, OVERLOAD_SAMPLES, 1000.0, 0);
    driver_wait_count(OVERLOAD_WAIT, 10.0);
    replica_read_in_stream(words[1], "4-cycle spacing", 1'b1);
    driver_wait_done(100.0);

    total = SLOW_SAMPLES + OVERLOAD_SAMPLES;
    check_counters(total, -1, "replica_read");
  endtask

  // ==========================================================================
  // Short core resets at the end of a write frame
  // ==========================================================================
  // In each trial rst_core_n falls 0 to 11 core cycles after the falling
  // clk_ring edge that drives byte 12 of an accepted write, and rises 4 to
  // 11 core cycles later, in any core cycle. The ring stays at 10 ns until
  // the node has seen engine_ready low. The write must not be performed, so
  // its target reads its reset value once the engine is ready. The target
  // rotates among CONTROL, THRESHOLD and measurement entry 0x2A.
  task automatic check_short_reset();
    localparam int LAST_DELAY   = 11;
    localparam int FIRST_LENGTH = 4;
    localparam int LAST_LENGTH  = 11;
    logic [15:0] address[3];
    logic [63:0] written[3];
    logic [63:0] reset_value[3];
    string       name[3];
    int          delay;
    int          length;
    int          target;
    int          trials;
    int          performed;
    frame_t      frame;
    frame_t      answer;
    logic [7:0]  status;
    logic [63:0] value;
    logic [63:0] status_value;
    address     = '{REG_CONTROL, REG_THRESHOLD, WINDOW_MEASUREMENT + 16'h2A};
    written     = '{64'h1, 64'h1234, 64'h000A_5A5A_5A5A_5A5A};
    reset_value = '{64'h0, 64'hFFFF, 64'h0};
    name        = '{"CONTROL", "THRESHOLD", "measurement entry 0x2A"};
    watchdog_after(400.0);
    start_engine();
    trials    = 0;
    performed = 0;
    for (delay = 0; delay <= LAST_DELAY; delay++)
      for (length = FIRST_LENGTH; length <= LAST_LENGTH; length++) begin
        target = (delay + length) % 3;
        frame  = make_frame(8'd0, COMMAND_WRITE, next_tag(), address[target], written[target]);
        fork
          ring_exchange(frame, answer, status);
          begin
            @(posedge ring_in_frame);
            repeat (12) @(negedge ring_host_clock);
            @(negedge clk_core);
            repeat (delay) @(negedge clk_core);
            core_reset_now();
            repeat (length) @(negedge clk_core);
            rst_core_n         = 1'b1;
            core_release_cycle = core_cycle;
          end
        join
        check(status == STATUS_ACCEPTED,
              $sformatf("write of %s before a short core reset answered %s", name[target], status_name(status)));
        repeat (8) @(negedge ring_host_clock);

        ring_speed(1'b1);
        wait_engine_ready();
        read_register(address[target], value);
        if (target == 0)
          read_register(REG_STATUS, status_value);
        else
          status_value = 64'h1;
        ring_speed(1'b0);
        trials = trials + 1;
        if (value != reset_value[target] || status_value != 64'h1)
          performed = performed + 1;
        check(value == reset_value[target] && status_value == 64'h1,
              $sformatf("core reset from cycle %0d to %0d after byte 12 of a write of %s: it reads 0x%h, STATUS 0x%h",
                        delay, delay + length, name[target], value, status_value));
      end
    note($sformatf("short_reset: %0d of %0d writes cut by a core reset were performed", performed, trials));
  endtask

  // ==========================================================================
  // Runs of several parts
  // ==========================================================================
  // Each part is judged alone and prints its own BENCH FAIL line. A part
  // after the first starts as at power-on: both resets are asserted, the
  // outputs already taken are cleared and the part loads its own case. The
  // run passes only when every part passes.
  string part_name;
  string part_failures;
  int    part_count;
  int    part_failed;
  int    part_errors;

  initial begin
    part_name     = "";
    part_failures = "";
    part_count    = 0;
    part_failed   = 0;
    part_errors   = 0;
  end

  task automatic begin_part(input string name);
    part_errors = error_count;
    error_count = 0;
    first_error = "";
    part_name   = name;
    case_name   = "";
    watchdog_after(100.0);
    note($sformatf("part %s", name));
    if (part_count > 0) begin
      driver_on   = 1'b0;
      driver_wrap = 1'b0;
      ring_speed(1'b0);
      core_reset_assert();
      ring_reset_assert();
      ring_forget();
      repeat (8) @(negedge clk_core);
      reports.delete();
      llr_headers.delete();
      llr_slots.delete();
    end
    part_count = part_count + 1;
  endtask

  // Verdict of the part, and the run's so far
  task automatic end_part();
    if (error_count == 0) begin
      note($sformatf("part %s passed", part_name));
    end else begin
      $display("BENCH FAIL %s: %s (%0d errors)", part_name, first_error, error_count);
      part_failed   = part_failed + 1;
      part_failures = (part_failures == "") ? part_name : {part_failures, ", ", part_name};
    end
    part_errors = part_errors + error_count;
    part_name   = "";
    error_count = part_errors;
    first_error = $sformatf("%0d of %0d parts failed: %s", part_failed, part_count, part_failures);
  endtask

  // A part cut short by abort_run or the watchdog
  final
    if (part_name != "")
      $display("BENCH FAIL %s: %s (%0d errors, part cut short)", part_name, first_error, error_count);

  task automatic run_scheduling();
    begin_part("alternation");
    check_alternation();
    end_part();
    begin_part("slot_eviction");
    check_slot_eviction();
    end_part();
    begin_part("peak_hold");
    check_peak_hold();
    end_part();
  endtask

  task automatic run_admission_order();
    begin_part("alternation_far");
    check_alternation_far();
    end_part();
    begin_part("stronger_later");
    check_stronger_later();
    end_part();
  endtask

  task automatic run_ring_access();
    begin_part("replica_read");
    check_replica_read();
    end_part();
    begin_part("short_reset");
    check_short_reset();
    end_part();
    begin_part("yield_reach");
    check_yield_reach();
    end_part();
  endtask
