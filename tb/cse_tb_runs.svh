// ============================================================================
// cse_tb_runs.svh : the runs of the testbench
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================
  localparam real NOMINAL_RATE_MSPS = 7.68;
  localparam int  ARRAY_CYCLES      = 128;
  localparam int  WAITING_PLACES    = 4;

  task automatic start_engine();
    power_on_reset();
    wait_engine_ready();
    check_identity();
  endtask

  task automatic check_identity();
    logic [63:0] value;
    read_register(REG_IDENTITY, value);
    check(value == IDENTITY_VALUE, $sformatf("IDENTITY reads 0x%h", value));
  endtask

  // The tracked cell entries keep their contents over a core reset and are
  // unknown at power-on, so the host clears them once.
  task automatic clear_cell_list();
    int entry;
    ring_speed(1'b1);
    for (entry = 0; entry < 32; entry++)
      write_register(WINDOW_CELL_LIST + 16'(entry), 64'd0);
    ring_speed(1'b0);
  endtask

  // Setup writes, on the fast ring clock
  task automatic apply_setup(input bit with_replicas);
    int index;
    ring_speed(1'b1);
    for (index = 0; index < setup_address.size(); index++) begin
      if (!with_replicas && setup_address[index] >= WINDOW_REPLICA && setup_address[index] <= WINDOW_REPLICA + 16'hFF)
        continue;
      write_register(setup_address[index], setup_data[index]);
    end
    ring_speed(1'b0);
  endtask

  // Settings while the first samples go in. A search enabled before sample
  // 255 starts on the window that ends there (Array Unit Specification,
  // section 4.6), as one enabled before sample 0 does, so the case's facts
  // hold and the load costs no stream time.
  localparam int SETUP_SAMPLES = 200;

  task automatic setup_in_stream(input bit with_replicas);
    clear_cell_list();
    apply_setup(with_replicas);
    check(driver_sent < SETUP_SAMPLES, $sformatf("search enabled only after %0d samples", driver_sent));
  endtask

  function automatic real case_rate();
    return scalar_real("rate_msps", NOMINAL_RATE_MSPS);
  endfunction

  function automatic real stream_us(input int count, input real rate_msps);
    return real'(count) / rate_msps;
  endfunction

  // A block whose later symbols were never sent keeps the chain busy, so a
  // quiet port alone ends the wait after 150 us.
  task automatic wait_idle();
    logic [63:0] status_value;
    int     last_reports;
    int     last_slots;
    real    quiet_since;
    real    start;
    start        = $realtime;
    last_reports = reports.size();
    last_slots   = llr_headers.size();
    quiet_since  = $realtime;
    forever begin
      repeat (400) @(negedge clk_core);
      if (reports.size() != last_reports || llr_headers.size() != last_slots || llr_beat != 0) begin
        last_reports = reports.size();
        last_slots   = llr_headers.size();
        quiet_since  = $realtime;
        continue;
      end
      read_register(REG_STATUS, status_value);
      if (!status_value[3] && $realtime - quiet_since > 2000.0)
        break;
      if ($realtime - quiet_since > 150000.0) begin
        note("chain still busy after the stream, with no output for 150 us");
        break;
      end
      if ($realtime - start > 1000000.0)
        abort_run("output ports still active 1 ms after the stream");
    end
  endtask

  // Counters after a stream
  task automatic check_counters(input int sent, input int expected_drops, input string label);
    logic [63:0] drops;
    logic [63:0] taken;
    logic [63:0] status_value;
    ring_speed(1'b1);
    read_register(REG_DROP_COUNT, drops);
    read_register(REG_SAMPLE_COUNT, taken);
    read_register(REG_STATUS, status_value);
    ring_speed(1'b0);
    note($sformatf("%s: %0d samples sent, SAMPLE_COUNT %0d, DROP_COUNT %0d, STATUS 0x%h",
                   label, sent, taken, drops, status_value));
    if (expected_drops >= 0)
      check(int'(drops) == expected_drops,
            $sformatf("%s: DROP_COUNT %0d, expected %0d", label, drops, expected_drops));
    check(taken[23:0] == 24'(sent - int'(drops)),
          $sformatf("%s: SAMPLE_COUNT %0d after %0d samples with %0d drops", label, taken, sent, drops));
    check(status_value[2] == (drops != 0),
          $sformatf("%s: STATUS.overrun %0d with DROP_COUNT %0d", label, status_value[2], drops));
  endtask

  // Measurement after each cell
  function automatic void check_measurements(input int first_report);
    int cells;
    int measurements;
    cells        = count_reports(first_report, 4'h1);
    measurements = count_reports(first_report, 4'h2);
    check(cells > 0, "no cell report");
    check(measurements == cells, $sformatf("%0d measurement reports for %0d cell reports", measurements, cells));
  endfunction

  // Whole case from power-on
  task automatic run_case_stream(input real rate_msps, output int sent);
    int count;
    count = sample_words.size();
    watchdog_us = 300.0 + 1.5 * stream_us(count, rate_msps);
    start_engine();
    driver_start(0, count, rate_msps, 0);
    setup_in_stream(1'b1);
    driver_wait_done(stream_us(count, rate_msps) * 1.5 + 100.0);
    sent = count;
    wait_idle();
  endtask

  // The array stops after the window in progress, which ends only when its
  // newest sample comes, so a few zero samples follow the clear.
  task automatic stop_search();
    logic [63:0] value;
    int          tries;
    write_register(REG_CONTROL, 64'h0);
    driver_wrap = 1'b0;
    driver_start(sample_words.size(), 8, NOMINAL_RATE_MSPS, 0);
    driver_wait_done(20.0);
    tries = 0;
    do begin
      read_register(REG_STATUS, value);
      tries = tries + 1;
    end while (value[1] && tries < 20);
    check(!value[1], "STATUS.search_running still set after the search was stopped and 8 samples sent");
  endtask

  // ==========================================================================
  // Workload, sustained rate and overrun
  // ==========================================================================
  // report_ready is held low from power-on, so the chain stalls on its
  // measurement report while the case is sent a second time. Its blocks then
  // expire behind the chain, the first into the drop register. One word is let
  // through, and the next late candidate must wait at the admission check
  // until the drop register is free.
  task automatic run_workload();
    int          count;
    int          total;
    int          last_end;
    int          index;
    int          report;
    int          late_end[$];
    int          late_hypothesis[$];
    logic [63:0] late[$];
    logic [63:0] kept[$];
    logic [63:0] word;
    bit          found;
    real         rate;
    load_case("workload", "setup.txt");
    rate  = case_rate();
    count = sample_words.size();

    // Second pass, ends and hypotheses
    for (index = 0; index < expect_cell_id.size(); index++) begin
      late_end.push_back(count + expect_cell_end_low[index]);
      late_hypothesis.push_back(expect_cell_hypothesis[index]);
    end
    for (index = 0; index < drop_end.size(); index++) begin
      late_end.push_back(count + drop_end[index]);
      late_hypothesis.push_back(drop_hypothesis[index]);
    end
    last_end = 0;
    foreach (late_end[index])
      if (late_end[index] > last_end)
        last_end = late_end[index];
    total = last_end + 256 + 8;

    // Both passes with the report port held
    watchdog_us = 300.0 + 1.5 * stream_us(total, rate);
    report_hold = 1'b1;
    start_engine();
    driver_wrap = 1'b1;
    driver_start(0, total, rate, 0);
    setup_in_stream(1'b1);
    driver_wait_done(stream_us(total, rate) * 1.5 + 100.0);
    driver_wrap = 1'b0;
    check(reports.size() == 0, $sformatf("%0d reports taken while report_ready was low", reports.size()));
    report_pass = 1;
    wait (report_pass == 0);
    repeat (400) @(negedge clk_core);
    report_hold = 1'b0;
    wait_idle();
    check_counters(total, scalar_int("drops", 0), "workload");

    // Late reports of the second pass
    foreach (reports[report]) begin
      word  = reports[report];
      found = 1'b0;
      foreach (late_end[index])
        if (word[63:60] == 4'h3 && int'(word[59:48]) == late_end[index] % 4096)
          found = 1'b1;
      if (found)
        late.push_back(word);
      else
        kept.push_back(word);
    end
    reports = kept;
    foreach (late_end[index]) begin
      found = 1'b0;
      foreach (late[report])
        if (int'(late[report][59:48]) == late_end[index] % 4096 && int'(late[report][47:44]) == late_hypothesis[index]
            && late[report][27:26] == 2'd0)
          found = 1'b1;
      check(found, $sformatf("no drop report of end %0d hyp %0d reason 0 behind the held report port",
                             late_end[index], late_hypothesis[index]));
    end
    check(late.size() == late_end.size(), $sformatf("%0d drop reports for the %0d late blocks", late.size(), late_end.size()));

    score_case(0, 0, SCORE_PLAIN, -1);
    check_measurements(0);
    check(pending_blocks.size() == 0, $sformatf("%0d cell reports without a measurement report", pending_blocks.size()));
    measure_sustained_rate();
  endtask

  // Rate segment, from the case's own samples
  int rate_line;

  task automatic rate_segment(input int centi_msps, input int count, output int dropped, output int taken);
    logic [63:0] drops_before;
    logic [63:0] drops_after;
    logic [63:0] samples_before;
    logic [63:0] samples_after;
    ring_speed(1'b1);
    read_register(REG_DROP_COUNT, drops_before);
    read_register(REG_SAMPLE_COUNT, samples_before);
    ring_speed(1'b0);
    driver_wrap = 1'b1;
    driver_start(rate_line, count, real'(centi_msps) / 100.0, 0);
    driver_wait_done(stream_us(count, real'(centi_msps) / 100.0) * 1.5 + 50.0);
    rate_line = rate_line + count;
    repeat (800) @(negedge clk_core);
    ring_speed(1'b1);
    read_register(REG_DROP_COUNT, drops_after);
    read_register(REG_SAMPLE_COUNT, samples_after);
    ring_speed(1'b0);
    check(drops_after[15:0] != 16'hFFFF, "DROP_COUNT saturated during the rate measurement");
    dropped = int'(drops_after - drops_before);
    taken   = int'(samples_after - samples_before);
    check(taken + dropped == count,
          $sformatf("%0d samples sent, SAMPLE_COUNT grew by %0d and DROP_COUNT by %0d", count, taken, dropped));
    note($sformatf("rate %0d.%02d Msps: %0d samples, %0d dropped", centi_msps / 100, centi_msps % 100, count, dropped));
  endtask

  // A segment at 1.3 times the nominal rate keeps the four waiting places
  // full, so the array takes samples at its own rate. That rate is the
  // samples taken, less the two that wait on average, over the segment's
  // time. The same segment is the overrun test: the array ends at most one
  // window per 128 core cycles, which bounds the samples taken from above.
  task automatic measure_sustained_rate();
    localparam int OVER_SAMPLES    = 600;
    localparam int CONFIRM_SAMPLES = 400;
    int          over;
    int          figure;
    int          dropped;
    int          taken;
    int          bound;
    int          steps;
    real         cycles;
    logic [63:0] drops;
    logic [63:0] value;
    rate_line    = sample_words.size();
    report_print = 1'b0;
    watchdog_us  = $realtime / 1000.0 + 400.0;

    over = int'(NOMINAL_RATE_MSPS * 130.0);
    rate_segment(over, OVER_SAMPLES, dropped, taken);
    cycles = real'(driver_last_cycle - driver_first_cycle);
    bound  = OVER_SAMPLES - (int'($floor(cycles / real'(ARRAY_CYCLES))) + WAITING_PLACES + 2);
    check(dropped >= bound, $sformatf("%0d of %0d samples dropped at %0d.%02d Msps, at least %0d expected",
                                      dropped, OVER_SAMPLES, over / 100, over % 100, bound));
    read_register(REG_STATUS, value);
    check(value[2] == 1'b1, $sformatf("STATUS 0x%h without overrun after %0d drops", value, dropped));
    figure = int'($floor(100.0 * 1000.0 * real'(taken - 1 - 2) / (cycles * core_period_ns))) - 1;
    note($sformatf("array rate from the segment above it: %0d.%02d Msps", (figure + 1) / 100, (figure + 1) % 100));

    // Flag clear
    ring_speed(1'b1);
    read_register(REG_DROP_COUNT, drops);
    write_register(REG_CONTROL, 64'h3);
    read_register(REG_STATUS, value);
    check(value[2] == 1'b0, "STATUS.overrun still set after CONTROL.overrun_clear");
    read_register(REG_CONTROL, value);
    check(value == 64'h1, $sformatf("CONTROL reads 0x%h after a write of 0x3", value));
    read_register(REG_DROP_COUNT, value);
    check(value == drops, "DROP_COUNT changed by CONTROL.overrun_clear");
    ring_speed(1'b0);

    // No drop at the figure
    steps = 0;
    rate_segment(figure, CONFIRM_SAMPLES, dropped, taken);
    while (dropped != 0 && steps < 3) begin
      figure = figure - 2;
      steps  = steps + 1;
      write_register(REG_CONTROL, 64'h3);
      rate_segment(figure, CONFIRM_SAMPLES, dropped, taken);
    end
    check(dropped == 0, $sformatf("samples still dropped at %0d.%02d Msps", figure / 100, figure % 100));
    read_register(REG_STATUS, value);
    check(value[2] == 1'b0, $sformatf("STATUS.overrun set again at %0d.%02d Msps", figure / 100, figure % 100));

    report_print = 1'b1;
    $display("FIGURE sustained_msps %0d.%02d", figure / 100, figure % 100);
    check(figure >= int'(NOMINAL_RATE_MSPS * 100.0 + 0.5),
          $sformatf("sustained rate %0d.%02d Msps, below %0.2f", figure / 100, figure % 100, NOMINAL_RATE_MSPS));
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================
  // Readiness trial: after a core reset, samples four core cycles apart
  // from the given cycle on, with the search stopped so that none waits.
  // The first one taken follows the last one ignored by four cycles.
  localparam int TRIAL_SAMPLES = 320;

  task automatic ready_trial(input int offset, output int first_taken);
    logic [63:0] value;
    logic [63:0] drops;
    core_reset_pulse(16);
    driver_wrap = 1'b0;
    driver_start(0, TRIAL_SAMPLES, 1000.0, core_release_cycle + offset);
    driver_wait_done(10.0);
    wait_engine_ready();
    read_register(REG_SAMPLE_COUNT, value);
    read_register(REG_DROP_COUNT, drops);
    check(drops == 0, $sformatf("DROP_COUNT %0d after a stream with the search stopped", drops));
    if (value == 0 || value > TRIAL_SAMPLES)
      abort_run($sformatf("SAMPLE_COUNT %0d after %0d samples from %0d cycles after a core reset",
                          value, TRIAL_SAMPLES, offset));
    first_taken = offset + 4 * (TRIAL_SAMPLES - int'(value));
  endtask

  // First ready cycle, to one cycle in three trials
  task automatic calibrate_ready(output int first);
    int low;
    int high;
    int taken;
    ready_trial(1, taken);
    high = taken;
    low  = taken - 4;
    while (high - low > 1) begin
      ready_trial((low + high) / 2, taken);
      if (taken == (low + high) / 2)
        high = taken;
      else
        low = (low + high) / 2;
    end
    first = high;
    note($sformatf("first sample taken %0d core cycles after rst_core_n rises", first));
  endtask

  // Ring reset trial
  task automatic ring_reset_trial(input int offset, input frame_t frame, output logic [7:0] status, output frame_t answer);
    int length;
    ring_reset_assert();
    repeat (3) @(negedge ring_host_clock);
    ring_reset_release();
    ring_forget();
    repeat (offset) @(negedge ring_host_clock);
    ring_send_now(frame);
    ring_collect(answer, length);
    if (length == 0) begin
      status = STATUS_LOST;
    end else if (length != 13) begin
      check(1'b0, $sformatf("frame %0d ring cycles after a ring reset came back with %0d bytes", offset, length));
      status = STATUS_LOST;
    end else begin
      ring_check_answer(frame, answer, length);
      status = answer[7:0];
    end
  endtask

  // Canary settings
  task automatic check_canaries(input string label);
    logic [63:0] value;
    read_register(REG_THRESHOLD, value);
    check(value == case_threshold, $sformatf("%s: THRESHOLD 0x%h", label, value));
    read_register(REG_PEAK_HOLD, value);
    check(value == case_peak_hold, $sformatf("%s: PEAK_HOLD 0x%h", label, value));
    read_register(REG_CONTROL, value);
    check(value == 64'h1, $sformatf("%s: CONTROL 0x%h", label, value));
    read_register(WINDOW_MEASUREMENT + 16'hFE, value);
    check(value == 64'h0, $sformatf("%s: measurement word 0xFE 0x%h", label, value));
  endtask

  // Ring resets while the core runs on. The first ring cycle after the
  // release in which a frame is answered is found by trials, writes are
  // cut at several bytes, and a read's data is lost.
  task automatic ring_resets();
    int          length;
    int          first;
    int          position;
    int          index;
    logic [7:0]  status;
    logic [63:0] value;
    logic [63:0] previous;
    logic [63:0] pattern;
    frame_t      answer;
    frame_t      frame;
    int          positions[6];

    // First ring cycle after the release in which a frame is answered
    first = -1;
    for (index = 0; index <= 8 && first < 0; index++) begin
      ring_reset_trial(index, make_frame(8'd0, COMMAND_POLL, 6'd0, 16'd0, 64'd0), status, answer);
      if (status != STATUS_LOST)
        first = index;
    end
    if (first < 0)
      abort_run("no frame answered within 8 ring cycles after a ring reset");
    note($sformatf("first frame answered when it starts %0d ring cycles after rst_ring_n rises", first));
    check(first <= 2, $sformatf("a frame that starts 2 ring cycles after rst_ring_n rises is lost (first answered: %0d)", first));

    // Frame cut by the reset
    if (first > 0) begin
      read_register(WINDOW_MEASUREMENT + 16'hFF, previous);
      ring_reset_trial(first - 1, make_frame(8'd0, COMMAND_WRITE, next_tag(), WINDOW_MEASUREMENT + 16'hFF,
                                             64'h000F_0F0F_0F0F_0F0F), status, answer);
      check(status == STATUS_LOST, $sformatf("frame cut by a ring reset answered %s", status_name(status)));
      read_register(WINDOW_MEASUREMENT + 16'hFF, value);
      check(value == previous, $sformatf("write cut by a ring reset changed the word to 0x%h", value));
    end

    // Resets in and after a write
    positions = '{2, 7, 12, 14, 16, 19};
    for (index = 0; index < 6; index++) begin
      position = positions[index];
      read_register(WINDOW_MEASUREMENT + 16'hFF, previous);
      pattern = (index % 2 == 0) ? 64'h000A_AAAA_AAAA_AAAA : 64'h0005_5555_5555_5555;
      pattern = pattern ^ (64'(index) << 4);
      if (position < 13) begin
        ring_reset_at_byte = position;
        ring_send(make_frame(8'd0, COMMAND_WRITE, next_tag(), WINDOW_MEASUREMENT + 16'hFF, pattern));
      end else begin
        ring_send(make_frame(8'd0, COMMAND_WRITE, next_tag(), WINDOW_MEASUREMENT + 16'hFF, pattern));
        repeat (position - 13 - ring_gap) @(negedge ring_host_clock);
        ring_reset_assert();
      end
      repeat (3) @(negedge ring_host_clock);
      ring_reset_release();
      ring_forget();
      repeat (first) @(negedge ring_host_clock);
      frame = make_frame(8'd0, COMMAND_READ, next_tag(), WINDOW_MEASUREMENT + 16'hFF, 64'd0);
      ring_send_now(frame);
      ring_collect(answer, length);
      check(length == 13, $sformatf("read in the first cycle after a ring reset at byte %0d came back with %0d bytes",
                                    position, length));
      if (length == 13) begin
        ring_check_answer(frame, answer, length);
        check(answer[7:0] == STATUS_ACCEPTED || answer[7:0] == STATUS_NOT_READY,
              $sformatf("read in the first cycle after a ring reset answered %s", status_name(answer[7:0])));
        if (answer[7:0] == STATUS_ACCEPTED) begin
          collect_poll(frame[93:88], value);
        end else begin
          read_register(WINDOW_MEASUREMENT + 16'hFF, value);
        end
      end else begin
        read_register(WINDOW_MEASUREMENT + 16'hFF, value);
      end
      check(value == previous || value == pattern,
            $sformatf("ring reset at byte %0d of a write left 0x%h, neither 0x%h nor 0x%h", position, value, previous, pattern));
      if (value == pattern)
        note($sformatf("ring reset at byte %0d: write performed", position));
      else
        note($sformatf("ring reset at byte %0d: write not performed", position));
      check_canaries($sformatf("ring reset at byte %0d", position));
    end

    // Read data lost at a reset
    ring_exchange(make_frame(8'd0, COMMAND_READ, next_tag(), REG_SAMPLE_COUNT, 64'd0), answer, status);
    check(status == STATUS_ACCEPTED, $sformatf("read before a ring reset answered %s", status_name(status)));
    ring_reset_assert();
    repeat (3) @(negedge ring_host_clock);
    ring_reset_release();
    ring_forget();
    repeat (first) @(negedge ring_host_clock);
    frame = make_frame(8'd0, COMMAND_POLL, 6'd0, 16'd0, 64'd0);
    ring_send_now(frame);
    ring_collect(answer, length);
    check(length == 13 && (answer[7:0] == STATUS_NO_READ || answer[7:0] == STATUS_NOT_READY),
          $sformatf("poll in the first cycle after a ring reset answered %s", status_name(answer[7:0])));
    index = 0;
    while (answer[7:0] == STATUS_NOT_READY && index < ring_retry_limit) begin
      ring_exchange(frame, answer, status);
      index = index + 1;
    end
    check(answer[7:0] == STATUS_NO_READ,
          $sformatf("poll after a ring reset lost the read data answered %s", status_name(answer[7:0])));
  endtask

  // The case is sent from line 0. While cell 88's block goes through the
  // chain the ring node is reset several times. Once line reset_at has been
  // sent, a write of THRESHOLD is crossing when the core is reset. After the
  // release, line restart goes in as sample 0 in the first cycle in which
  // the engine is ready, and the settings follow while the stream runs,
  // because the replica memory keeps its contents.
  task automatic run_reset();
    int          ready_offset;
    int          count;
    int          reset_at;
    int          restart;
    real         rate;
    logic [63:0] value;
    logic [7:0]  status;
    frame_t      answer;
    load_case("reset", "setup.txt");
    reset_at = scalar_int("reset_at", -1);
    restart  = scalar_int("restart", -1);
    if (reset_at < 0 || restart < 0)
      abort_run("the reset case gives no reset_at or restart line");
    rate  = case_rate();
    count = sample_words.size();
    watchdog_us = 400.0 + 1.5 * stream_us(count, rate);
    start_engine();
    calibrate_ready(ready_offset);

    // Ring resets in mid-traffic
    core_reset_pulse(16);
    wait_engine_ready();
    driver_start(0, count, rate, 0);
    setup_in_stream(1'b1);
    // Measurement entry 31, beams 7 and 6, is used by no cell of the case.
    write_register(WINDOW_MEASUREMENT + 16'hFF, 64'd0);
    write_register(WINDOW_MEASUREMENT + 16'hFE, 64'd0);
    driver_wait_sent(scalar_int("ring_reset_at", 320), stream_us(reset_at, rate));
    ring_resets();
    check(driver_sent < reset_at, $sformatf("ring resets still going at line %0d", driver_sent));

    // Core reset during a write
    driver_wait_sent(reset_at + 1, stream_us(reset_at + 1, rate) * 1.5 + 100.0);
    check(count_reports(0, 4'h1) > 0, $sformatf("no cell report before line %0d", reset_at));
    core_reset_at_byte = 12;
    ring_exchange(make_frame(8'd0, COMMAND_WRITE, next_tag(), REG_THRESHOLD, 64'h1234), answer, status);
    note($sformatf("core reset at line %0d, at byte 12 of a write of THRESHOLD answered %s", driver_sent - 1,
                   status_name(status)));

    // During the reset
    repeat (8) @(negedge clk_core);
    ring_exchange(make_frame(8'd0, COMMAND_READ, next_tag(), REG_STATUS, 64'd0), answer, status);
    check(status == STATUS_NOT_READY, $sformatf("read during core reset answered %s", status_name(status)));
    repeat (16) @(negedge clk_core);
    core_reset_release();
    while (core_cycle < core_release_cycle + ready_offset - 8)
      @(negedge clk_core);

    driver_start(restart, count - restart, rate, core_release_cycle + ready_offset);
    quiet_until_cycle = core_release_cycle + ready_offset;
    read_register(REG_THRESHOLD, value);
    check(driver_sent > 0 && driver_first_cycle == core_release_cycle + ready_offset,
          $sformatf("first sample after the reset sent %0d cycles after the release, not %0d",
                    driver_first_cycle - core_release_cycle, ready_offset));
    check(value == 64'hFFFF, $sformatf("THRESHOLD 0x%h after a core reset during its write", value));
    apply_setup(1'b0);
    check(driver_sent < 200, $sformatf("search enabled only after %0d samples", driver_sent));
    driver_wait_done(stream_us(count - restart, rate) * 1.5 + 100.0);
    wait_idle();
    check_counters(count - restart, 0, "after the core reset");
    score_case(0, 0, SCORE_PLAIN, -1);
  endtask

  // ==========================================================================
  // Redirect, replica access and candidate records
  // ==========================================================================
  // Replica reads and refused writes during the search
  task automatic replica_during_search();
    int          index;
    int          word;
    int          words[8];
    logic [7:0]  status;
    logic [63:0] value;
    logic [63:0] changed;
    read_register(REG_STATUS, value);
    check(value[1] == 1'b1, $sformatf("STATUS 0x%h without search_running during the stream", value));
    words = '{0, 1, 77, 128, 200, 255, 0, 0};
    words[6] = $urandom_range(255);
    words[7] = $urandom_range(255);
    for (index = 0; index < 8; index++) begin
      word = words[index];
      read_register(WINDOW_REPLICA + 16'(word), value);
      check(value == {34'd0, case_replica[word][29:0]},
            $sformatf("replica word %0d reads 0x%h during the search, written 0x%h", word, value, case_replica[word]));
    end
    for (index = 0; index < 2; index++) begin
      word    = (index == 0) ? 5 : 254;
      changed = {34'd0, ~case_replica[word][29:0]};
      ring_write(WINDOW_REPLICA + 16'(word), changed, status);
      check(status == STATUS_REFUSED,
            $sformatf("replica write during the search answered %s", status_name(status)));
      read_register(WINDOW_REPLICA + 16'(word), value);
      check(value == {34'd0, case_replica[word][29:0]},
            $sformatf("replica word %0d reads 0x%h after a refused write", word, value));
    end
  endtask

  // For every listed window the run takes the largest metric among the
  // enabled hypotheses. In window order a window is a candidate when that
  // metric exceeds the threshold in force, which is the last candidate's
  // metric for the PEAK_HOLD windows after it.
  localparam int RECORDS_READ = 16;

  task automatic run_redirect();
    int          sent;
    int          count;
    int          index;
    int          other;
    int          ends[$];
    int          peak_hyp[int];
    int          peak_metric[int];
    int          expected_end[$];
    int          expected_hyp[$];
    int          expected_metric[$];
    int          hold_end;
    int          hold_metric;
    int          threshold;
    int          end_index;
    int          listed;
    bit          found;
    real         rate;
    logic [7:0]  status;
    logic [63:0] value;
    logic [63:0] changed;
    logic [15:0] address;
    logic [33:0] records[$];
    load_case("redirect", "setup.txt");
    if (window_end.size() == 0)
      abort_run("the redirect case lists no window metrics");
    rate  = case_rate();
    count = sample_words.size();
    watchdog_us = 400.0 + 1.5 * stream_us(count, rate);
    start_engine();
    driver_start(0, count, rate, 0);
    setup_in_stream(1'b1);
    driver_wait_sent(count / 4, stream_us(count, rate));
    replica_during_search();
    driver_wait_done(stream_us(count, rate) * 1.5 + 100.0);
    sent = count;
    wait_idle();
    check_counters(sent, 0, "redirect");
    score_case(0, 0, SCORE_PLAIN, -1);

    // Expected candidates
    for (index = 0; index < window_end.size(); index++) begin
      if (!case_mask[window_hypothesis[index]])
        continue;
      end_index = window_end[index];
      if (!peak_metric.exists(end_index)) begin
        ends.push_back(end_index);
        peak_metric[end_index] = window_metric[index];
        peak_hyp[end_index]    = window_hypothesis[index];
      end else if (window_metric[index] > peak_metric[end_index] ||
                   (window_metric[index] == peak_metric[end_index] && window_hypothesis[index] < peak_hyp[end_index])) begin
        peak_metric[end_index] = window_metric[index];
        peak_hyp[end_index]    = window_hypothesis[index];
      end
    end
    ends.sort();
    hold_end    = -100000;
    hold_metric = 0;
    for (index = 0; index < ends.size(); index++) begin
      end_index = ends[index];
      threshold = (end_index - hold_end <= int'(case_peak_hold[7:0])) ? hold_metric : int'(case_threshold[15:0]);
      if (peak_metric[end_index] > threshold) begin
        expected_end.push_back(end_index);
        expected_hyp.push_back(peak_hyp[end_index]);
        expected_metric.push_back(peak_metric[end_index]);
        hold_end    = end_index;
        hold_metric = peak_metric[end_index];
      end
    end
    note($sformatf("%0d listed windows give %0d candidates", ends.size(), expected_end.size()));

    // The write pointer of each bank starts at zero after a reset (Array
    // Unit Specification, section 5.3), so the records of the run lie at the
    // start of each bank and are read on the fast ring clock.
    stop_search();
    ring_speed(1'b1);
    for (index = 0; index < 2 * RECORDS_READ; index++) begin
      address = WINDOW_CANDIDATE + 16'((index / RECORDS_READ) * 256 + index % RECORDS_READ);
      read_register(address, value);
      check(value[63:34] == '0, $sformatf("candidate word 0x%04h has bits set above 33: 0x%h", address, value));
      records.push_back(value[33:0]);
    end
    ring_speed(1'b0);

    for (index = 0; index < expected_end.size(); index++) begin
      found = 1'b0;
      for (other = 0; other < records.size(); other++)
        if (int'(records[other][27:16]) == expected_end[index] % 4096 && int'(records[other][31:28]) == expected_hyp[index] &&
            int'(records[other][15:0]) == expected_metric[index]) begin
          found = 1'b1;
          check(records[other][33] == (expected_end[index] % 2 == 1),
                $sformatf("candidate at %0d has the group flag %0d", expected_end[index], records[other][33]));
          check(records[other][33] == (other >= RECORDS_READ),
                $sformatf("candidate at %0d stands in bank %0d", expected_end[index], other / RECORDS_READ));
          check(records[other][32] == (expected_metric[index] == 65535),
                $sformatf("candidate at %0d has the saturation flag %0d", expected_end[index], records[other][32]));
        end
      check(found, $sformatf("no candidate record for window %0d hyp %0d metric %0d",
                             expected_end[index], expected_hyp[index], expected_metric[index]));
    end
    // A record of a listed window with that window's metric that is not
    // expected passed a threshold that should have been raised.
    for (other = 0; other < records.size(); other++) begin
      for (index = 0; index < window_end.size(); index++) begin
        if (int'(records[other][27:16]) != window_end[index] % 4096 || int'(records[other][31:28]) != window_hypothesis[index] ||
            int'(records[other][15:0]) != window_metric[index])
          continue;
        found = 1'b0;
        for (listed = 0; listed < expected_end.size(); listed++)
          if (expected_end[listed] == window_end[index] && expected_hyp[listed] == window_hypothesis[index])
            found = 1'b1;
        check(found, $sformatf("candidate record for window %0d hyp %0d metric %0d, which the raised threshold excludes",
                               window_end[index], window_hypothesis[index], window_metric[index]));
      end
    end

    // Replica write with the search stopped
    changed = {34'd0, ~case_replica[5][29:0]};
    ring_write(WINDOW_REPLICA + 16'd5, changed, status);
    check(status == STATUS_ACCEPTED, $sformatf("replica write with the search stopped answered %s", status_name(status)));
    read_register(WINDOW_REPLICA + 16'd5, value);
    check(value == changed, $sformatf("replica word 5 reads 0x%h after a write of 0x%h", value, changed));
    write_register(WINDOW_REPLICA + 16'd5, case_replica[5]);

    window_records();
  endtask

  // Window records are read while the stream runs. One is read once the
  // second sample after its window's newest has gone in, or 400 cycles after
  // the last sample, because the bank keeps the records of the earlier
  // stream over the reset.
  int next_record;

  function automatic bit record_written(input int index);
    if (driver_sent >= record_end[index] + 3)
      return 1'b1;
    return driver_sent >= driver_limit && core_cycle >= driver_last_cycle + 400;
  endfunction

  task automatic read_window_record();
    int          window;
    logic [15:0] address;
    logic [63:0] value;
    window  = record_end[next_record];
    address = WINDOW_CANDIDATE + 16'((window % 2) * 256 + next_record / 2);
    read_register(address, value);
    check(value[63:34] == '0 && value[33] == 1'(window % 2) && int'(value[27:16]) == window % 4096 &&
          int'(value[31:28]) == record_hypothesis[next_record] && int'(value[15:0]) == record_metric[next_record] &&
          int'(value[32]) == record_saturated[next_record],
          $sformatf("candidate word 0x%04h reads 0x%h, expected window %0d hyp %0d metric %0d", address, value,
                    window, record_hypothesis[next_record], record_metric[next_record]));
    next_record = next_record + 1;
  endtask

  // With THRESHOLD at 0 and no hold, every window whose largest enabled
  // metric is not 0 writes a record, and SEARCH_WINDOW = 1 keeps them all
  // from admission. After a core reset the records of windows 255, 257, ...
  // go to bank 1 and those of 256, 258, ... to bank 0, each from address 0
  // on. The stream waits while HYPOTHESIS_MASK changes, because the mask is
  // taken when a window starts to drain. The word after the last record of
  // each bank must keep its earlier contents, so a write into the other
  // group's bank fails the run.
  task automatic window_records();
    int          index;
    int          bank;
    int          unused_word[2];
    logic [63:0] unused_before[2];
    logic [63:0] value;
    if (record_end.size() == 0 || record_end[0] != 255)
      abort_run("the case lists no window records from window 255 on");
    core_reset_pulse(16);
    wait_engine_ready();
    ring_speed(1'b1);
    unused_word[0] = record_end.size() / 2;
    unused_word[1] = (record_end.size() + 1) / 2;
    for (bank = 0; bank < 2; bank++)
      read_register(WINDOW_CANDIDATE + 16'(bank * 256 + unused_word[bank]), unused_before[bank]);
    write_register(REG_THRESHOLD, 64'd0);
    write_register(REG_PEAK_HOLD, 64'd0);
    write_register(REG_SEARCH_WINDOW, 64'd1);
    write_register(REG_HYPOTHESIS_MASK, 64'(record_mask[0]));
    write_register(REG_CONTROL, 64'd1);
    driver_wrap = 1'b0;
    driver_start(0, record_end[record_end.size() - 1] + 1, 8.0, 0);
    next_record = 0;
    for (index = 1; index < record_end.size(); index++) begin
      if (record_mask[index] == record_mask[index - 1])
        continue;
      driver_pause_after(record_end[index]);
      while (!driver_paused) begin
        if (record_written(next_record))
          read_window_record();
        else
          @(negedge clk_core);
      end
      repeat (40) @(negedge clk_core);
      write_register(REG_HYPOTHESIS_MASK, 64'(record_mask[index]));
      read_register(REG_HYPOTHESIS_MASK, value);
      driver_resume();
    end
    while (next_record < record_end.size()) begin
      if (record_written(next_record))
        read_window_record();
      else
        @(negedge clk_core);
    end
    driver_wait_done(1.0);
    for (bank = 0; bank < 2; bank++) begin
      read_register(WINDOW_CANDIDATE + 16'(bank * 256 + unused_word[bank]), value);
      check(value == unused_before[bank],
            $sformatf("candidate bank %0d word %0d, after its last record, changed from 0x%h to 0x%h", bank,
                      unused_word[bank], unused_before[bank], value));
    end
    ring_speed(1'b0);
    read_register(REG_ADMIT_COUNT, value);
    check(value == 64'd0, $sformatf("ADMIT_COUNT 0x%h with SEARCH_WINDOW 1", value));
  endtask

  // ==========================================================================
  // Admission at the latest sample
  // ==========================================================================
  // The cell is released to admission when 256 samples follow its end
  // sample, with the chain free. The stream waits there until the admission
  // is made, so that the count is exact whatever the choice takes. After a
  // core reset the next sample follows the 256th at the shortest spacing,
  // four core cycles, before any admission can be made, so the candidate
  // has 257 samples after it and is dropped.
  task automatic check_admission();
    int          count;
    int          first_end;
    int          first_hyp;
    int          first_report;
    int          report;
    int          waited;
    bit          found;
    real         rate;
    logic [63:0] value;
    load_case("admission", "setup.txt");
    if (expect_cell_id.size() == 0)
      abort_run("the admission case lists no cell");
    first_end = scalar_int("admit_end", expect_cell_end_low[0]);
    first_hyp = expect_cell_hypothesis[0];
    rate  = case_rate();
    count = sample_words.size();
    watchdog_us = 400.0 + 1.5 * stream_us(count + first_end + 300, rate);
    start_engine();

    // Admitted with exactly 256 samples after it
    driver_start(0, count, rate, 0);
    driver_pause_after(first_end + 257);
    setup_in_stream(1'b1);
    driver_wait_paused(stream_us(first_end + 257, rate) * 1.5 + 100.0);
    waited = 0;
    do begin
      read_register(REG_ADMIT_COUNT, value);
      waited = waited + 1;
    end while (value[15:0] == 16'd0 && value[31:16] == 16'd0 && waited < 40);
    check(value[15:0] == 16'd1 && value[31:16] == 16'd0,
          $sformatf("ADMIT_COUNT 0x%h while the stream waits 256 samples after end %0d", value, first_end));
    driver_resume();
    driver_wait_done(stream_us(count, rate) * 1.5 + 100.0);
    wait_idle();
    check_counters(count, 0, "admission");
    score_case(0, 0, SCORE_PLAIN, -1);

    // Dropped with 257 samples after it
    core_reset_pulse(16);
    wait_engine_ready();
    apply_setup(1'b0);
    first_report = reports.size();
    driver_start(0, first_end + 257, rate, 0);
    driver_pause_after(first_end + 257);
    driver_wait_paused(stream_us(first_end + 257, rate) * 1.5 + 100.0);
    driver_start(first_end + 257, 40, rate, 0);
    check(driver_due == (driver_last_cycle + 4) <<< 16, "sample 257 after the end sample not sent four cycles after 256");
    driver_wait_done(stream_us(40, rate) * 1.5 + 100.0);
    wait_idle();
    found = 1'b0;
    for (report = first_report; report < reports.size(); report++) begin
      if (reports[report][63:60] == 4'h3 && int'(reports[report][59:48]) == first_end % 4096) begin
        found = 1'b1;
        check(reports[report][27:26] == 2'd0,
              $sformatf("candidate at %0d dropped with reason %0d", first_end, reports[report][27:26]));
        check(int'(reports[report][47:44]) == first_hyp,
              $sformatf("drop report at %0d gives hypothesis %0d", first_end, reports[report][47:44]));
      end
      check(!(reports[report][63:60] == 4'h1 && int'(reports[report][46:35]) == first_end % 4096),
            $sformatf("cell reported for the candidate at %0d with 257 samples after it", first_end));
    end
    check(found, $sformatf("no drop report for the candidate at %0d with 257 samples after it", first_end));
    read_register(REG_ADMIT_COUNT, value);
    check(value[15:0] == 16'd0 && value[31:16] == 16'd1,
          $sformatf("ADMIT_COUNT 0x%h after the candidate with 257 samples after it", value));
  endtask

  task automatic run_admission();
    begin_part("admission");
    check_admission();
    end_part();
    begin_part("earlier_cell");
    check_earlier_cell();
    end_part();
  endtask

  // ==========================================================================
  // Combining with a frame phase
  // ==========================================================================
  task automatic run_combine();
    int sent;
    load_case("combine", "setup_phase.txt");
    run_case_stream(case_rate(), sent);
    check_counters(sent, scalar_int("drops", 0), "combine");
    score_case(0, 0, SCORE_PHASE, -1);
  endtask

  // ==========================================================================
  // Fairness between two cells of overlapping blocks
  // ==========================================================================
  task automatic check_fairness();
    int sent;
    load_case("fairness", "setup.txt");
    run_case_stream(case_rate(), sent);
    check_counters(sent, scalar_int("drops", 0), "fairness");
    score_case(0, 0, SCORE_PLAIN, -1);
  endtask

  task automatic run_fairness();
    begin_part("fairness");
    check_fairness();
    end_part();
    begin_part("moving_ends");
    check_moving_ends();
    end_part();
  endtask

  // ==========================================================================
  // Ring protocol and forwarding
  // ==========================================================================
  task automatic expect_status(input frame_t frame, input logic [7:0] expected, input string label);
    frame_t     answer;
    logic [7:0] status;
    ring_exchange(frame, answer, status);
    check(status == expected, $sformatf("%s answered %s, not %s", label, status_name(status), status_name(expected)));
  endtask

  task automatic check_ring_forward();
    int          index;
    logic [63:0] value;
    logic [63:0] readback;
    logic [7:0]  status;
    logic [5:0]  tag;
    frame_t      answer;
    frame_t      frames[$];
    frame_t      answers[$];
    int          length;
    logic [15:0] rw_address[6];
    logic [63:0] rw_mask[6];
    logic [63:0] rw_reset[6];
    watchdog_after(600.0);
    start_engine();

    // Reset values
    read_register(REG_CONTROL, value);
    check(value == 64'd0, $sformatf("CONTROL resets to 0x%h", value));
    read_register(REG_STATUS, value);
    check(value == 64'd1, $sformatf("STATUS reads 0x%h with the engine ready and idle", value));
    rw_address = '{REG_THRESHOLD, REG_HYPOTHESIS_MASK, REG_BURST_PERIOD, REG_SEARCH_WINDOW, REG_COMBINE_PERIOD, REG_PEAK_HOLD};
    rw_mask    = '{64'hFFFF, 64'h7FFF, 64'hFF_FFFF, 64'hFF_FFFF, 64'hF, 64'hFF};
    rw_reset   = '{64'hFFFF, 64'h7FFF, 64'd153600, 64'd0, 64'd1, 64'd8};
    for (index = 0; index < 6; index++) begin
      read_register(rw_address[index], value);
      check(value == rw_reset[index], $sformatf("register 0x%04h resets to 0x%h", rw_address[index], value));
    end
    for (index = 0; index < 4; index++) begin
      read_register(REG_DROP_COUNT + 16'(index), value);
      check(value == 64'd0, $sformatf("counter 0x%04h reads 0x%h after reset", REG_DROP_COUNT + 16'(index), value));
    end

    // Unnamed bits
    for (index = 0; index < 6; index++) begin
      write_register(rw_address[index], 64'hFFFF_FFFF_FFFF_FFFF);
      read_register(rw_address[index], value);
      check(value == rw_mask[index], $sformatf("register 0x%04h reads 0x%h after all ones", rw_address[index], value));
      write_register(rw_address[index], 64'h5A5A_5A5A_5A5A_5A5A & rw_mask[index]);
      read_register(rw_address[index], value);
      check(value == (64'h5A5A_5A5A_5A5A_5A5A & rw_mask[index]),
            $sformatf("register 0x%04h reads 0x%h", rw_address[index], value));
      write_register(rw_address[index], rw_reset[index]);
    end

    // Statuses of the command table
    expect_status(make_frame(8'd0, COMMAND_WRITE, next_tag(), REG_IDENTITY, 64'd5), STATUS_REFUSED, "write of IDENTITY");
    expect_status(make_frame(8'd0, COMMAND_WRITE, next_tag(), REG_STATUS, 64'd5), STATUS_REFUSED, "write of STATUS");
    expect_status(make_frame(8'd0, COMMAND_WRITE, next_tag(), REG_SAMPLE_COUNT, 64'd5), STATUS_REFUSED, "write of SAMPLE_COUNT");
    expect_status(make_frame(8'd0, COMMAND_WRITE, next_tag(), WINDOW_CANDIDATE, 64'd5), STATUS_REFUSED, "write of a candidate record");
    expect_status(make_frame(8'd0, COMMAND_WRITE, next_tag(), 16'h000E, 64'd5), STATUS_ERROR, "write of 0x000E");
    expect_status(make_frame(8'd0, COMMAND_READ, next_tag(), 16'h0FFF, 64'd0), STATUS_ERROR, "read of 0x0FFF");
    expect_status(make_frame(8'd0, COMMAND_READ, next_tag(), 16'h1100, 64'd0), STATUS_ERROR, "read of 0x1100");
    expect_status(make_frame(8'd0, COMMAND_READ, next_tag(), 16'h4080, 64'd0), STATUS_ERROR, "read of 0x4080");
    expect_status(make_frame(8'd0, COMMAND_READ, next_tag(), 16'h8000, 64'd0), STATUS_ERROR, "read of 0x8000");
    expect_status(make_frame(8'd0, COMMAND_OTHER, next_tag(), REG_CONTROL, 64'd0), STATUS_ERROR, "command 3");
    expect_status(make_frame(8'd0, COMMAND_POLL, 6'd0, 16'd0, 64'd0), STATUS_NO_READ, "poll with no read");
    read_register(REG_IDENTITY, value);
    check(value == IDENTITY_VALUE, "IDENTITY changed by a refused write");

    // Uncollected read
    tag = next_tag();
    expect_status(make_frame(8'd0, COMMAND_READ, tag, REG_PEAK_HOLD, 64'd0), STATUS_ACCEPTED, "read of PEAK_HOLD");
    repeat (20) @(negedge ring_host_clock);
    expect_status(make_frame(8'd0, COMMAND_WRITE, next_tag(), REG_PEAK_HOLD, 64'd9), STATUS_NOT_READY,
                  "write before the read data was collected");
    collect_poll(tag, value);
    check(value == 64'd8, $sformatf("PEAK_HOLD reads 0x%h", value));
    expect_status(make_frame(8'd0, COMMAND_POLL, 6'd0, 16'd0, 64'd0), STATUS_NO_READ, "second poll");

    // Read with forwarded frames behind it
    tag = next_tag();
    frames.delete();
    frames.push_back(make_frame(8'd0, COMMAND_READ, tag, REG_THRESHOLD, 64'd0));
    frames.push_back({8'd1, 32'($urandom()), 32'($urandom()), 32'($urandom())});
    frames.push_back({8'hFF, 32'($urandom()), 32'($urandom()), 32'($urandom())});
    frames.push_back({8'd2, 8'h40 | 8'(tag), WINDOW_REPLICA, 64'h1234_5678_9ABC_DEF0, 8'h00});
    frames.push_back(make_frame(8'd0, COMMAND_POLL, 6'd0, 16'd0, 64'd0));
    foreach (frames[index])
      ring_send(frames[index]);
    for (index = 0; index < frames.size(); index++) begin
      ring_collect(answer, length);
      if (length == 0) begin
        check(1'b0, $sformatf("frame %0d of a back-to-back group lost", index));
        continue;
      end
      ring_check_answer(frames[index], answer, length);
      answers.push_back(answer);
    end
    if (answers.size() == frames.size()) begin
      check(answers[0][7:0] == STATUS_ACCEPTED, $sformatf("read ahead of forwarded frames answered %s", status_name(answers[0][7:0])));
      if (answers[4][7:0] == STATUS_DATA_VALID) begin
        check(answers[4][93:88] == tag, "poll behind forwarded frames returned another tag");
        check(frame_data(answers[4]) == 64'hFFFF, $sformatf("THRESHOLD reads 0x%h behind forwarded frames", frame_data(answers[4])));
      end else begin
        check(answers[4][7:0] == STATUS_PENDING, $sformatf("poll behind forwarded frames answered %s", status_name(answers[4][7:0])));
        collect_poll(tag, value);
        check(value == 64'hFFFF, $sformatf("THRESHOLD reads 0x%h behind forwarded frames", value));
      end
    end

    // Forwarded frames in a long train, with every hop count but zero
    for (index = 1; index < 256; index = index + 17)
      ring_exchange({8'(index), 32'($urandom()), 32'($urandom()), 32'($urandom())}, answer, status);

    // Memory windows with the search stopped
    value = 64'h0000_0000_2AAA_5555;
    write_register(WINDOW_REPLICA + 16'd17, value);
    read_register(WINDOW_REPLICA + 16'd17, readback);
    check(readback == value, $sformatf("replica word 17 reads 0x%h", readback));
    value = 64'h000A_5A5A_5A5A_5A5A;
    write_register(WINDOW_MEASUREMENT + 16'd200, value);
    read_register(WINDOW_MEASUREMENT + 16'd200, readback);
    check(readback == value, $sformatf("measurement word 200 reads 0x%h", readback));
    value = 64'h0000_0000_0000_0ABC;
    write_register(WINDOW_CELL_LIST + 16'd100, value);
    read_register(WINDOW_CELL_LIST + 16'd100, readback);
    check(readback == value, $sformatf("cell list word 100 reads 0x%h", readback));

    // FRAME_PHASE fields
    value = 64'h0012_3456_7800_0BCB;
    write_register(WINDOW_CELL_LIST + 16'd5, value);
    write_register(REG_FRAME_PHASE, 64'd5 | (64'h2A5 << 5) | (64'd1 << 15));
    read_register(WINDOW_CELL_LIST + 16'd5, readback);
    check(readback == ((value & ~64'h3F_F800) | (64'h2A5 << 12) | (64'd1 << 11)),
          $sformatf("cell list word 5 reads 0x%h after FRAME_PHASE on 0x%h", readback, value));
    write_register(WINDOW_CELL_LIST + 16'd5, 64'd0);

    // Two writes back to back
    frames.delete();
    frames.push_back(make_frame(8'd0, COMMAND_WRITE, next_tag(), REG_PEAK_HOLD, 64'd20));
    frames.push_back(make_frame(8'd0, COMMAND_WRITE, next_tag(), REG_PEAK_HOLD, 64'd21));
    foreach (frames[index])
      ring_send(frames[index]);
    ring_collect(answer, length);
    ring_check_answer(frames[0], answer, length);
    check(answer[7:0] == STATUS_ACCEPTED, $sformatf("first of two writes answered %s", status_name(answer[7:0])));
    ring_collect(answer, length);
    ring_check_answer(frames[1], answer, length);
    if (answer[7:0] != STATUS_ACCEPTED)
      write_register(REG_PEAK_HOLD, 64'd21);
    read_register(REG_PEAK_HOLD, value);
    check(value == 64'd21, $sformatf("PEAK_HOLD reads %0d after writes of 20 and 21", value));
  endtask

  task automatic run_ring_forward();
    begin_part("ring_forward");
    check_ring_forward();
    end_part();
    begin_part("drop_once");
    check_drop_once();
    end_part();
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================
  // The engine starts in functional mode. Then clk_core and clk_ring stop,
  // test_mode rises and clk_scan clocks every domain, with scan_en low. The
  // resets now act straight from their ports.
  task automatic enter_test_mode();
    @(negedge clk_ring);
    ring_clock_on = 1'b0;
    @(negedge clk_core);
    core_clock_on = 1'b0;
    #(SCAN_PERIOD_NS / 2.0);
    test_mode    = 1'b1;
    ring_on_scan = 1'b1;
    #(SCAN_PERIOD_NS / 2.0);
    scan_clock_on = 1'b1;
    repeat (4) @(negedge clk_scan);
  endtask

  task automatic run_test_mode();
    int          length;
    logic [63:0] value;
    logic [7:0]  status;
    frame_t      answer;
    frame_t      frame;
    watchdog_us = 200.0;
    start_engine();
    driver_wrap = 1'b0;
    driver_start(0, 6, NOMINAL_RATE_MSPS, 0);
    driver_wait_done(5.0);
    read_register(REG_SAMPLE_COUNT, value);
    check(value == 64'd6, $sformatf("SAMPLE_COUNT %0d after 6 samples", value));

    enter_test_mode();
    check_identity();
    write_register(REG_THRESHOLD, 64'h2345);
    read_register(REG_THRESHOLD, value);
    check(value == 64'h2345, $sformatf("THRESHOLD reads 0x%h in test mode after a write of 0x2345", value));

    // Ring reset in a frame, then a frame in the first cycle after it
    ring_reset_at_byte = 5;
    ring_send(make_frame(8'd0, COMMAND_READ, next_tag(), REG_IDENTITY, 64'd0));
    repeat (2) @(negedge ring_host_clock);
    ring_reset_release();
    ring_forget();
    frame = make_frame(8'd0, COMMAND_POLL, 6'd0, 16'd0, 64'd0);
    ring_send_now(frame);
    ring_collect(answer, length);
    check(length == 13 && (answer[7:0] == STATUS_NO_READ || answer[7:0] == STATUS_NOT_READY),
          $sformatf("poll in the first cycle after a ring reset in test mode came back with %0d bytes, %s",
                    length, status_name(answer[7:0])));

    // Core reset
    @(negedge clk_scan);
    core_reset_now();
    repeat (4) @(negedge clk_scan);
    ring_exchange(make_frame(8'd0, COMMAND_READ, next_tag(), REG_SAMPLE_COUNT, 64'd0), answer, status);
    check(status == STATUS_NOT_READY, $sformatf("read during a core reset in test mode answered %s", status_name(status)));
    @(negedge clk_scan);
    rst_core_n = 1'b1;
    wait_engine_ready();
    read_register(REG_SAMPLE_COUNT, value);
    check(value == 64'd0, $sformatf("SAMPLE_COUNT %0d after a core reset in test mode", value));
    check_identity();
  endtask
