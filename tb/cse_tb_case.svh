// ============================================================================
// cse_tb_case.svh : test case files and scoreboards
// ============================================================================

  // ==========================================================================
  // Case contents
  // ==========================================================================
  logic [15:0]  setup_address[$];
  logic [63:0]  setup_data[$];

  int           expect_cell_id[$];
  int           expect_cell_block[$];
  int           expect_cell_end_low[$];
  int           expect_cell_end_high[$];
  int           expect_cell_hypothesis[$];
  int           expect_cell_offset_low[$];
  int           expect_cell_offset_high[$];
  int           expect_nocell[$];
  int           codeword_id[$];
  int           codeword_frame[$];
  logic [863:0] codeword_bits[$];
  int           window_end[$];
  int           window_hypothesis[$];
  int           window_metric[$];
  int           record_end[$];
  int           record_hypothesis[$];
  int           record_metric[$];
  int           record_saturated[$];
  logic [14:0]  record_mask[$];
  logic [63:0]  exact_reports[$];
  logic [127:0] exact_headers[$];
  logic [6911:0] exact_slots[$];
  int           drop_end[$];
  int           drop_hypothesis[$];
  int           drop_reason[$];
  int           measure_entry[$];
  int           measure_beam[$];
  int           measure_count[$];
  int           combined_id[$];
  int           combined_frame[$];
  int           combined_bursts[$];
  int           combined_blocks[$];
  real          llr_agreement;
  string        scalars[string];

  // Settings of the case
  logic [63:0]  case_threshold;
  logic [63:0]  case_mask;
  logic [63:0]  case_burst_period;
  logic [63:0]  case_peak_hold;
  logic [63:0]  case_replica[256];

  string case_folder;
  string exact_prefix;

  initial begin
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
  end

  function automatic string case_path(input string file);
    return {case_folder, "/", case_name, "/", file};
  endfunction

  function automatic bit is_blank(input string line);
    int index;
    for (index = 0; index < line.len(); index++)
      if (line[index] != " " && line[index] != "\t" && line[index] != "\n" && line[index] != "\r")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    return -1;
  endfunction

  // Field or range
  function automatic void parse_range(input string text, output int low, output int high);
    int index;
    int split;
    split = -1;
    for (index = 1; index < text.len(); index++)
      if (split < 0 && (text[index] == "-" || text[index] == ":" || text[index] == "."))
        split = index;
    if (split < 0) begin
      low  = text.atoi();
      high = low;
      return;
    end
    low = text.substr(0, split - 1).atoi();
    while (split < text.len() && (text[split] == "-" || text[split] == ":" || text[split] == "."))
      split = split + 1;
    high = text.substr(split, text.len() - 1).atoi();
  endfunction

  function automatic logic [127:0] hex_bits_128(input string text);
    logic [127:0] bits;
    int index;
    bits = '0;
    for (index = 0; index < 32; index++)
      bits[127 - 4 * index -: 4] = 4'(hex_digit(text[index]));
    return bits;
  endfunction

  function automatic logic [6911:0] hex_bits_6912(input string text);
    logic [6911:0] bits;
    int index;
    bits = '0;
    for (index = 0; index < 1728; index++)
      bits[6911 - 4 * index -: 4] = 4'(hex_digit(text[index]));
    return bits;
  endfunction

  function automatic void split_words(input string line, output string words[$]);
    int index;
    int start;
    words.delete();
    start = -1;
    for (index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] == " " || line[index] == "\t" || line[index] == "\n" || line[index] == "\r") begin
        if (start >= 0)
          words.push_back(line.substr(start, index - 1));
        start = -1;
      end else if (start < 0) begin
        start = index;
      end
    end
  endfunction

  // ==========================================================================
  // Readers
  // ==========================================================================
  task automatic read_samples();
    int     file;
    int     code;
    string  line;
    logic [63:0] word;
    sample_words.delete();
    file = $fopen(case_path("samples.hex"), "r");
    if (file == 0)
      abort_run($sformatf("cannot open %s", case_path("samples.hex")));
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code == 0)
        break;
      if (is_blank(line) || line[0] == "#")
        continue;
      code = $sscanf(line, "%h", word);
      if (code != 1)
        abort_run($sformatf("unreadable line in samples.hex: %s", line));
      sample_words.push_back(word);
    end
    $fclose(file);
    if (sample_words.size() == 0)
      abort_run($sformatf("%s holds no sample", case_path("samples.hex")));
  endtask

  task automatic read_setup(input string file_name);
    int     file;
    int     code;
    string  line;
    string  command;
    logic [15:0] address;
    logic [63:0] data;
    int     index;
    setup_address.delete();
    setup_data.delete();
    case_threshold      = 64'hFFFF;
    case_mask           = 64'h7FFF;
    case_burst_period   = 64'd153600;
    case_peak_hold      = 64'd8;
    for (index = 0; index < 256; index++)
      case_replica[index] = 64'd0;
    file = $fopen(case_path(file_name), "r");
    if (file == 0)
      abort_run($sformatf("cannot open %s", case_path(file_name)));
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code == 0)
        break;
      if (is_blank(line) || line[0] == "#")
        continue;
      code = $sscanf(line, "%s %h %h", command, address, data);
      if (code != 3 || command != "w")
        abort_run($sformatf("unreadable line in %s: %s", file_name, line));
      setup_address.push_back(address);
      setup_data.push_back(data);
      case (address)
        REG_THRESHOLD:       case_threshold      = data;
        REG_HYPOTHESIS_MASK: case_mask           = data;
        REG_BURST_PERIOD:    case_burst_period   = data;
        REG_PEAK_HOLD:       case_peak_hold      = data;
        default:
          if (address >= WINDOW_REPLICA && address <= WINDOW_REPLICA + 16'hFF)
            case_replica[address - WINDOW_REPLICA] = data;
      endcase
    end
    $fclose(file);
    check(setup_address.size() > 0 && setup_address[setup_address.size() - 1] == REG_CONTROL,
          $sformatf("%s does not end with the write of CONTROL", file_name));
  endtask

  task automatic read_expected();
    int     file;
    int     code;
    string  line;
    string  keyword;
    string  field[7];
    string  hex;
    int     low;
    int     high;
    int     index;
    int     digit;
    int     count;
    string  words[$];
    logic [863:0] bits;
    expect_cell_id.delete();
    expect_cell_block.delete();
    expect_cell_end_low.delete();
    expect_cell_end_high.delete();
    expect_cell_hypothesis.delete();
    expect_cell_offset_low.delete();
    expect_cell_offset_high.delete();
    expect_nocell.delete();
    codeword_id.delete();
    codeword_frame.delete();
    codeword_bits.delete();
    window_end.delete();
    window_hypothesis.delete();
    window_metric.delete();
    record_end.delete();
    record_hypothesis.delete();
    record_metric.delete();
    record_saturated.delete();
    record_mask.delete();
    exact_reports.delete();
    exact_headers.delete();
    exact_slots.delete();
    drop_end.delete();
    drop_hypothesis.delete();
    drop_reason.delete();
    measure_entry.delete();
    measure_beam.delete();
    measure_count.delete();
    combined_id.delete();
    combined_frame.delete();
    combined_bursts.delete();
    combined_blocks.delete();
    scalars.delete();
    llr_agreement = 0.98;
    file = $fopen(case_path("expected.txt"), "r");
    if (file == 0)
      abort_run($sformatf("cannot open %s", case_path("expected.txt")));
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code == 0)
        break;
      if (is_blank(line) || line[0] == "#")
        continue;
      split_words(line, words);
      count   = words.size();
      keyword = words[0];
      for (index = 0; index < 7; index++)
        field[index] = (index + 1 < count) ? words[index + 1] : "";
      if (keyword == "cell") begin
        if (count < 7)
          abort_run($sformatf("unreadable cell line in expected.txt: %s", line));
        expect_cell_id.push_back(field[0].atoi());
        expect_cell_block.push_back(field[1].atoi());
        parse_range(field[2], low, high);
        expect_cell_end_low.push_back(low);
        expect_cell_end_high.push_back(high);
        expect_cell_hypothesis.push_back(field[3].atoi());
        expect_cell_offset_low.push_back(field[4].atoi());
        expect_cell_offset_high.push_back(field[5].atoi());
      end else if (keyword == "nocell") begin
        expect_nocell.push_back(field[0].atoi());
      end else if (keyword == "codeword") begin
        if (count < 4)
          abort_run($sformatf("unreadable codeword line in expected.txt: %s", line));
        hex = field[2];
        if (hex.len() != 216)
          abort_run($sformatf("codeword of cell %s has %0d hex digits, not 216", field[0], hex.len()));
        bits = '0;
        for (index = 0; index < 216; index++) begin
          digit = hex_digit(hex[index]);
          if (digit < 0)
            abort_run($sformatf("codeword of cell %s has a character that is not hex", field[0]));
          bits[863 - 4 * index -: 4] = 4'(digit);
        end
        codeword_id.push_back(field[0].atoi());
        codeword_frame.push_back(field[1].atoi());
        codeword_bits.push_back(bits);
      end else if (keyword == "record") begin
        if (count < 6)
          abort_run($sformatf("unreadable record line in expected.txt: %s", line));
        record_end.push_back(field[0].atoi());
        record_hypothesis.push_back(field[1].atoi());
        record_metric.push_back(field[2].atoi());
        record_saturated.push_back(field[3].atoi());
        record_mask.push_back(15'(field[4].atohex()));
      end else if (keyword == {exact_prefix, "report_word"}) begin
        exact_reports.push_back(64'(hex_bits_128({"0000000000000000", field[0]})));
      end else if (keyword == {exact_prefix, "slot_data"}) begin
        if (count < 3 || field[0].len() != 32 || field[1].len() != 1728)
          abort_run($sformatf("unreadable slot_data line in expected.txt: %s", line.substr(0, 60)));
        exact_headers.push_back(hex_bits_128(field[0]));
        exact_slots.push_back(hex_bits_6912(field[1]));
      end else if (keyword == "report_word" || keyword == "slot_data" || keyword == "phase_report_word" ||
                   keyword == "phase_slot_data") begin
        // facts of the other setup
      end else if (keyword == "window") begin
        if (count < 4)
          abort_run($sformatf("unreadable window line in expected.txt: %s", line));
        window_end.push_back(field[0].atoi());
        window_hypothesis.push_back(field[1].atoi());
        window_metric.push_back(field[2].atoi());
      end else if (keyword == "dropreport") begin
        if (count < 4)
          abort_run($sformatf("unreadable dropreport line in expected.txt: %s", line));
        drop_end.push_back(field[0].atoi());
        drop_hypothesis.push_back(field[1].atoi());
        drop_reason.push_back(field[2].atoi());
      end else if (keyword == "measure") begin
        if (count < 4)
          abort_run($sformatf("unreadable measure line in expected.txt: %s", line));
        measure_entry.push_back(field[0].atoi());
        measure_beam.push_back(field[1].atoi());
        measure_count.push_back(field[2].atoi());
      end else if (keyword == "combined") begin
        if (count < 5)
          abort_run($sformatf("unreadable combined line in expected.txt: %s", line));
        combined_id.push_back(field[0].atoi());
        combined_frame.push_back(field[1].atoi());
        combined_bursts.push_back(field[2].atoi());
        combined_blocks.push_back(field[3].atoi());
      end else if (keyword == "llr_agreement") begin
        llr_agreement = field[0].atoreal();
      end else if (count >= 2) begin
        scalars[keyword] = field[0];
      end else begin
        abort_run($sformatf("unreadable line in expected.txt: %s", line));
      end
    end
    $fclose(file);
  endtask

  task automatic load_case(input string default_case, input string setup_file);
    if (case_name == "")
      case_name = default_case;
    exact_prefix = (setup_file == "setup_phase.txt") ? "phase_" : "";
    read_samples();
    read_setup(setup_file);
    read_expected();
    note($sformatf("case %s: %0d samples, %0d setup writes, %0d cells, %0d codewords, %0d windows",
                   case_name, sample_words.size(), setup_address.size(), expect_cell_id.size(),
                   codeword_id.size(), window_end.size()));
  endtask

  function automatic real scalar_real(input string name, input real default_value);
    if (scalars.exists(name))
      return scalars[name].atoreal();
    return default_value;
  endfunction

  function automatic int scalar_int(input string name, input int default_value);
    if (scalars.exists(name))
      return scalars[name].atoi();
    return default_value;
  endfunction

  // ==========================================================================
  // Report scoreboard
  // ==========================================================================
  function automatic bit cell_matches(input logic [63:0] word, input int index);
    int end_index;
    int offset;
    int low;
    int high;
    if (word[63:60] != 4'h1)
      return 1'b0;
    end_index = int'(word[46:35]);
    offset    = int'($signed(word[30:19]));
    low       = expect_cell_end_low[index] % 4096;
    high      = expect_cell_end_high[index] % 4096;
    if (int'(word[59:50]) != expect_cell_id[index] || int'(word[49:47]) != expect_cell_block[index])
      return 1'b0;
    if (int'(word[34:31]) != expect_cell_hypothesis[index])
      return 1'b0;
    if (low <= high) begin
      if (end_index < low || end_index > high)
        return 1'b0;
    end else if (end_index < low && end_index > high) begin
      return 1'b0;
    end
    return offset >= expect_cell_offset_low[index] && offset <= expect_cell_offset_high[index];
  endfunction

  function automatic void score_cells(input int first_report, input int weak_cell);
    int index;
    int report;
    bit found;
    for (index = 0; index < expect_cell_id.size(); index++) begin
      found = 1'b0;
      for (report = first_report; report < reports.size(); report++)
        if (cell_matches(reports[report], index))
          found = 1'b1;
      check(found, $sformatf("no cell report of cell %0d block %0d end %0d hyp %0d offset %0d..%0d",
                             expect_cell_id[index], expect_cell_block[index], expect_cell_end_low[index],
                             expect_cell_hypothesis[index], expect_cell_offset_low[index],
                             expect_cell_offset_high[index]));
    end
    for (index = 0; index < expect_nocell.size(); index++) begin
      if (expect_nocell[index] == weak_cell)
        continue;
      for (report = first_report; report < reports.size(); report++)
        check(!(reports[report][63:60] == 4'h1 && int'(reports[report][59:50]) == expect_nocell[index]),
              $sformatf("cell %0d reported, which the case forbids", expect_nocell[index]));
    end
  endfunction

  function automatic int count_reports(input int first_report, input logic [3:0] kind);
    int report;
    int count;
    count = 0;
    for (report = first_report; report < reports.size(); report++)
      if (reports[report][63:60] == kind)
        count = count + 1;
    return count;
  endfunction

  // ==========================================================================
  // LLR scoreboard
  // ==========================================================================
  // Sign agreement
  function automatic real llr_fraction(input logic [6911:0] slot, input logic [863:0] bits);
    int index;
    int agree;
    logic signed [7:0] value;
    agree = 0;
    for (index = 0; index < 864; index++) begin
      value = slot[8 * index +: 8];
      if ((value > 0 && bits[863 - index] == 1'b0) || (value < 0 && bits[863 - index] == 1'b1))
        agree = agree + 1;
    end
    return real'(agree) / 864.0;
  endfunction

  // Slots against codewords
  function automatic void score_llrs(input int first_slot, input bit need_all);
    int  slot;
    int  index;
    int  best_index;
    real best;
    real fraction;
    int  identity;
    bit  met[$];
    logic [127:0] header;
    for (index = 0; index < codeword_id.size(); index++)
      met.push_back(1'b0);
    for (slot = first_slot; slot < llr_headers.size(); slot++) begin
      header   = llr_headers[slot];
      identity = int'(header[9:0]);
      check(header[127:35] == '0, $sformatf("LLR header %h has bits set above 34", header));
      check(header[24:21] >= 4'd1 && header[32:25] >= 8'd1,
            $sformatf("LLR slot of cell %0d with %0d bursts and %0d blocks", identity, header[24:21], header[32:25]));
      if (!header[20]) begin
        check(header[24:21] == 4'd1,
              $sformatf("LLR slot of cell %0d combines %0d bursts without a frame phase", identity, header[24:21]));
        check(header[19:10] == 10'd0,
              $sformatf("LLR slot of cell %0d gives frame %0d without a frame phase", identity, header[19:10]));
      end
      best       = -1.0;
      best_index = -1;
      for (index = 0; index < codeword_id.size(); index++) begin
        if (codeword_id[index] != identity)
          continue;
        if (header[20] && codeword_frame[index] != int'(header[19:10]))
          continue;
        fraction = llr_fraction(llr_slots[slot], codeword_bits[index]);
        if (fraction > best) begin
          best       = fraction;
          best_index = index;
        end
      end
      if (best_index < 0) begin
        check(!header[20] || !codeword_frame_listed(identity),
              $sformatf("LLR slot of cell %0d for frame %0d, which the case has no codeword for", identity, header[19:10]));
        continue;
      end
      note($sformatf("LLR slot of cell %0d agrees with frame %0d on %0.4f of its signs",
                     identity, codeword_frame[best_index], best));
      check(best >= llr_agreement,
            $sformatf("LLR slot of cell %0d agrees with frame %0d on %0.4f of its signs, below %0.3f",
                      identity, codeword_frame[best_index], best, llr_agreement));
      if (best >= llr_agreement && header[24:21] == 4'd1)
        met[best_index] = 1'b1;
    end
    if (need_all)
      for (index = 0; index < codeword_id.size(); index++)
        check(met[index], $sformatf("no LLR slot of cell %0d agrees with the codeword of frame %0d",
                                    codeword_id[index], codeword_frame[index]));
  endfunction

  // ==========================================================================
  // Whole case
  // ==========================================================================
  // A weak cell that the case records as never served must be reported,
  // and the counts that record its starvation are left out.
  localparam int SCORE_PLAIN      = 0;
  localparam int SCORE_PHASE      = 1;
  localparam int SCORE_CORE_RESET = 2;
  // A codeword need not be met when the chain's end decides which blocks
  // are served.
  localparam int SCORE_RULE       = 3;

  function automatic void score_case(input int first_report, input int first_slot, input int mode, input int weak_cell);
    int index;
    int report;
    int slot;
    int count;
    int expected;
    bit found;
    logic [63:0] word;
    logic [127:0] header;
    score_cells(first_report, weak_cell);
    if (exact_reports.size() > 0)
      score_exact(first_report, first_slot);
    if (weak_cell >= 0) begin
      found = 1'b0;
      for (report = first_report; report < reports.size(); report++)
        if (reports[report][63:60] == 4'h1 && int'(reports[report][59:50]) == weak_cell)
          found = 1'b1;
      check(found, $sformatf("the weaker cell %0d is never reported", weak_cell));
    end else begin
      if (scalars.exists("cells"))
        check(count_reports(first_report, 4'h1) == scalar_int("cells", 0),
              $sformatf("%0d cell reports, expected %0d", count_reports(first_report, 4'h1), scalar_int("cells", 0)));
      if (scalars.exists("dropreports"))
        check(count_reports(first_report, 4'h3) == scalar_int("dropreports", 0),
              $sformatf("%0d drop reports, expected %0d", count_reports(first_report, 4'h3), scalar_int("dropreports", 0)));
    end

    for (index = 0; index < drop_end.size(); index++) begin
      found = 1'b0;
      for (report = first_report; report < reports.size(); report++) begin
        word = reports[report];
        if (word[63:60] == 4'h3 && int'(word[59:48]) == drop_end[index] % 4096 && int'(word[47:44]) == drop_hypothesis[index] &&
            int'(word[27:26]) == drop_reason[index])
          found = 1'b1;
      end
      check(found, $sformatf("no drop report of end %0d hyp %0d reason %0d", drop_end[index], drop_hypothesis[index],
                             drop_reason[index]));
    end

    for (index = 0; index < measure_entry.size(); index++) begin
      found = 1'b0;
      for (report = first_report; report < reports.size() && !found; report++) begin
        word = reports[report];
        if (word[63:60] == 4'h2 && int'(word[59:55]) == measure_entry[index] && int'(word[54:52]) == measure_beam[index]) begin
          found = 1'b1;
          check(int'(word[51:44]) == measure_count[index],
                $sformatf("first measurement of entry %0d beam %0d counts %0d blocks, expected %0d",
                          measure_entry[index], measure_beam[index], word[51:44], measure_count[index]));
        end
      end
      check(found, $sformatf("no measurement report of entry %0d beam %0d", measure_entry[index], measure_beam[index]));
    end

    count = llr_headers.size() - first_slot;
    if (weak_cell < 0) begin
      if (mode == SCORE_CORE_RESET && scalars.exists("slots_core_reset"))
        check(count == scalar_int("slots_core_reset", 0),
              $sformatf("%0d LLR slots, expected %0d", count, scalar_int("slots_core_reset", 0)));
      else if (mode == SCORE_PLAIN && scalars.exists("slots"))
        check(count == scalar_int("slots", 0), $sformatf("%0d LLR slots, expected %0d", count, scalar_int("slots", 0)));
    end
    score_llrs(first_slot, mode == SCORE_PLAIN);

    if (mode == SCORE_PHASE) begin
      check(combined_id.size() > 0, "the case gives no combined slot for a known frame phase");
      for (index = 0; index < combined_id.size(); index++) begin
        found = 1'b0;
        for (slot = first_slot; slot < llr_headers.size(); slot++) begin
          header = llr_headers[slot];
          if (int'(header[9:0]) == combined_id[index] && header[20] && int'(header[19:10]) == combined_frame[index] &&
              int'(header[24:21]) == combined_bursts[index] && int'(header[32:25]) == combined_blocks[index])
            found = 1'b1;
        end
        check(found, $sformatf("no LLR slot of cell %0d from frame %0d with %0d bursts and %0d blocks combined",
                               combined_id[index], combined_frame[index], combined_bursts[index], combined_blocks[index]));
      end
    end
  endfunction

  // Reports and slots against the model's words, bit for bit and in any
  // order, each expected one met once
  function automatic void score_exact(input int first_report, input int first_slot);
    int  index;
    int  other;
    bit  used[$];
    bit  found;
    used.delete();
    for (other = first_report; other < reports.size(); other++)
      used.push_back(1'b0);
    for (index = 0; index < exact_reports.size(); index++) begin
      found = 1'b0;
      for (other = first_report; other < reports.size() && !found; other++)
        if (!used[other - first_report] && reports[other] === exact_reports[index]) begin
          used[other - first_report] = 1'b1;
          found = 1'b1;
        end
      check(found, $sformatf("no report word %h (%s)", exact_reports[index], report_text(exact_reports[index])));
    end
    check(reports.size() - first_report == exact_reports.size(),
          $sformatf("%0d reports, the model makes %0d", reports.size() - first_report, exact_reports.size()));
    used.delete();
    for (other = first_slot; other < llr_headers.size(); other++)
      used.push_back(1'b0);
    for (index = 0; index < exact_headers.size(); index++) begin
      found = 1'b0;
      for (other = first_slot; other < llr_headers.size() && !found; other++)
        if (!used[other - first_slot] && llr_headers[other] === exact_headers[index] && llr_slots[other] === exact_slots[index]) begin
          used[other - first_slot] = 1'b1;
          found = 1'b1;
        end
      check(found, $sformatf("no LLR slot equal to the model's slot %0d of cell %0d, header %h", index,
                             exact_headers[index][9:0], exact_headers[index]));
    end
  endfunction

  function automatic bit codeword_frame_listed(input int identity);
    int index;
    for (index = 0; index < codeword_id.size(); index++)
      if (codeword_id[index] == identity)
        return 1'b1;
    return 1'b0;
  endfunction
