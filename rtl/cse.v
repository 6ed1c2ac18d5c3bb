// ============================================================================
// cse.v : cell search and beam measurement engine, top level
// ============================================================================
module cse (
  // Clocks and control
  input  wire         clk_core,
  input  wire         clk_ring,
  input  wire         clk_scan,
  input  wire         rst_core_n,
  input  wire         rst_ring_n,
  input  wire         test_mode,

  // Scan
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // Samples
  input  wire [63:0]  sample_data,
  input  wire         sample_valid,

  // Reports
  output wire [63:0]  report_data,
  output wire         report_valid,
  input  wire         report_ready,

  // LLRs
  output wire [127:0] llr_data,
  output wire         llr_valid,
  input  wire         llr_ready,

  // Register ring
  input  wire [7:0]   ring_in_data,
  input  wire         ring_in_frame,
  output wire [7:0]   ring_out_data,
  output wire         ring_out_frame
);

  // Chains are stitched after placement.
  cse_scan_ports u_scan_ports (
    .test_mode (test_mode),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  wire clk_core_root;
  wire clk_half_root;
  wire clk_quarter_root;
  wire clk_ring_root;
  wire half_phase;
  wire quarter_phase;
  wire core_reset;
  wire half_reset;
  wire quarter_reset;
  wire ring_reset;
  wire engine_ready;
  wire llr_clear_done;
  wire measure_clear_done;

  cse_clkgen u_clkgen (
    .clk_core           (clk_core),
    .clk_ring           (clk_ring),
    .clk_scan           (clk_scan),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .rst_core_n         (rst_core_n),
    .rst_ring_n         (rst_ring_n),
    .clk_core_root      (clk_core_root),
    .clk_half_root      (clk_half_root),
    .clk_quarter_root   (clk_quarter_root),
    .clk_ring_root      (clk_ring_root),
    .half_phase         (half_phase),
    .quarter_phase      (quarter_phase),
    .core_reset         (core_reset),
    .half_reset         (half_reset),
    .quarter_reset      (quarter_reset),
    .ring_reset         (ring_reset),
    .llr_clear_done     (llr_clear_done),
    .measure_clear_done (measure_clear_done),
    .engine_ready       (engine_ready)
  );

  // ==========================================================================
  // Signals between the domains
  // ==========================================================================
  // Engine state (quarter)
  wire         search_enable;
  wire         overrun_clear;

  // Ingress status (core)
  wire         overrun;
  wire [15:0]  drop_count;
  wire [23:0]  sample_count;
  wire [11:0]  newest_index;
  wire         search_running;

  // Peak events and redirection (core <-> quarter)
  wire         peak_valid;
  wire [33:0]  peak_record;
  wire [8:0]   peak_address;
  wire [47:0]  peak_threshold;
  wire [14:0]  peak_mask;
  wire [11:0]  window_next_end;

  // Register access to core memories (quarter -> core)
  wire         replica_request;
  wire         replica_write;
  wire [7:0]   replica_address;
  wire [29:0]  replica_write_data;
  wire         replica_done;
  wire         replica_refused;
  wire [29:0]  replica_read_data;
  wire         candidate_request;
  wire [8:0]   candidate_address;
  wire         candidate_done;
  wire [33:0]  candidate_read_data;

  // Admission (quarter -> core and half)
  wire         admit_valid;
  wire [11:0]  admit_end_index;
  wire [3:0]   admit_hypothesis;

  // Estimator lanes (core -> half)
  wire         partial_valid;
  wire [191:0] partial_data;

  // Symbol loads (half <-> core)
  wire         load_request;
  wire [11:0]  load_first_index;
  wire         load_valid;
  wire [63:0]  load_data;
  wire         load_overwritten;

  // Chain results (half -> quarter)
  wire         chain_busy;
  wire         chain_done;
  wire         chain_dropped;
  wire         cell_valid;
  wire [9:0]   cell_id;
  wire [15:0]  cell_metric;
  wire [11:0]  cell_offset;
  wire         block_valid;
  wire [2:0]   block_index;
  wire [23:0]  block_power;
  wire [23:0]  block_quality;

  // Combining and sending (quarter -> half)
  wire         combine_valid;
  wire [1:0]   combine_slot;
  wire         combine_first;
  wire         combine_correct;
  wire         combine_known;
  wire [9:0]   combine_reference_frame;
  wire [9:0]   combine_frame;
  wire         send_valid;
  wire [1:0]   send_slot;
  wire         send_done;

  // Transform results (half, shared by the secondary and broadcast units)
  wire         sss_bin_read;
  wire [7:0]   sss_bin_index;
  wire         pbch_bin_read;
  wire [7:0]   pbch_bin_index;
  wire [63:0]  bin_data;

  // Chain sequencing (half)
  wire         symbol_ready;
  wire [1:0]   symbol_number;
  wire         pbch_symbol_done;
  wire         pbch_done;
  wire         sss_start;
  wire         sss_symbol_done;
  wire         sss_done;

  // Channel store in the LLR memory (half)
  wire         store_read;
  wire         store_write;
  wire [5:0]   store_address;
  wire [63:0]  store_write_data;
  wire [63:0]  store_read_data;

  // ==========================================================================
  // Core domain datapath
  // ==========================================================================
  wire         write_valid;
  wire [11:0]  write_index;
  wire [63:0]  write_data;
  wire         write_next_valid;
  wire [1:0]   write_next_bank;
  wire [11:0]  array_next_end;
  wire         a_read;
  wire [11:0]  a_index;
  wire [63:0]  a_data;
  wire         b_read;
  wire [11:0]  b_index;
  wire [63:0]  b_data;
  wire         e_read;
  wire [11:0]  e_index;
  wire [63:0]  e_data;
  wire         result_valid;
  wire         result_group;
  wire [11:0]  result_end_index;
  wire [2:0]   result_select;
  wire [191:0] result_data;
  wire         result_taken;

  cse_ingress u_ingress (
    .clk              (clk_core_root),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .quarter_phase    (quarter_phase),
    .engine_ready     (engine_ready),
    .sample_data      (sample_data),
    .sample_valid     (sample_valid),
    .array_next_end   (array_next_end),
    .write_valid      (write_valid),
    .write_index      (write_index),
    .write_data       (write_data),
    .write_next_valid (write_next_valid),
    .write_next_bank  (write_next_bank),
    .newest_index     (newest_index),
    .sample_count     (sample_count),
    .overrun          (overrun),
    .drop_count       (drop_count),
    .overrun_clear    (overrun_clear)
  );

  cse_sample_buffer u_sample_buffer (
    .clk              (clk_core_root),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .half_phase       (half_phase),
    .write_valid      (write_valid),
    .write_index      (write_index),
    .write_data       (write_data),
    .a_read           (a_read),
    .a_index          (a_index),
    .a_data           (a_data),
    .b_read           (b_read),
    .b_index          (b_index),
    .b_data           (b_data),
    .e_read           (e_read),
    .e_index          (e_index),
    .e_data           (e_data),
    .load_request     (load_request),
    .load_first_index (load_first_index),
    .load_valid       (load_valid),
    .load_data        (load_data),
    .load_overwritten (load_overwritten)
  );

  cse_correlator u_correlator (
    .clk                (clk_core_root),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .half_phase         (half_phase),
    .quarter_phase      (quarter_phase),
    .search_enable      (search_enable),
    .search_running     (search_running),
    .write_next_valid   (write_next_valid),
    .write_next_bank    (write_next_bank),
    .array_next_end     (array_next_end),
    .a_read             (a_read),
    .a_index            (a_index),
    .a_data             (a_data),
    .b_read             (b_read),
    .b_index            (b_index),
    .b_data             (b_data),
    .e_read             (e_read),
    .e_index            (e_index),
    .e_data             (e_data),
    .replica_request    (replica_request),
    .replica_write      (replica_write),
    .replica_address    (replica_address),
    .replica_write_data (replica_write_data),
    .replica_done       (replica_done),
    .replica_refused    (replica_refused),
    .replica_read_data  (replica_read_data),
    .admit_valid        (admit_valid),
    .admit_end_index    (admit_end_index),
    .admit_hypothesis   (admit_hypothesis),
    .partial_valid      (partial_valid),
    .partial_data       (partial_data),
    .result_valid       (result_valid),
    .result_group       (result_group),
    .result_end_index   (result_end_index),
    .result_select      (result_select),
    .result_data        (result_data),
    .result_taken       (result_taken)
  );

  cse_peak u_peak (
    .clk                 (clk_core_root),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .quarter_phase       (quarter_phase),
    .write_valid         (write_valid),
    .write_index         (write_index),
    .result_valid        (result_valid),
    .result_group        (result_group),
    .result_end_index    (result_end_index),
    .result_select       (result_select),
    .result_data         (result_data),
    .result_taken        (result_taken),
    .peak_threshold      (peak_threshold),
    .peak_mask           (peak_mask),
    .array_next_end      (array_next_end),
    .window_next_end     (window_next_end),
    .peak_valid          (peak_valid),
    .peak_record         (peak_record),
    .peak_address        (peak_address),
    .candidate_request   (candidate_request),
    .candidate_address   (candidate_address),
    .candidate_done      (candidate_done),
    .candidate_read_data (candidate_read_data)
  );

  // ==========================================================================
  // Half domain chain
  // ==========================================================================
  wire         derotated_valid;
  wire         derotated_first;
  wire [63:0]  derotated_data;
  wire         transform_done;

  cse_estimator u_estimator (
    .clk              (clk_half_root),
    .reset            (half_reset),
    .scan_en          (scan_en),
    .quarter_phase    (quarter_phase),
    .admit_valid      (admit_valid),
    .admit_end_index  (admit_end_index),
    .admit_hypothesis (admit_hypothesis),
    .partial_valid    (partial_valid),
    .partial_data     (partial_data),
    .load_request     (load_request),
    .load_first_index (load_first_index),
    .load_valid       (load_valid),
    .load_data        (load_data),
    .load_overwritten (load_overwritten),
    .derotated_valid  (derotated_valid),
    .derotated_first  (derotated_first),
    .derotated_data   (derotated_data),
    .transform_done   (transform_done),
    .symbol_ready     (symbol_ready),
    .symbol_number    (symbol_number),
    .sss_start        (sss_start),
    .sss_symbol_done  (sss_symbol_done),
    .sss_done         (sss_done),
    .pbch_symbol_done (pbch_symbol_done),
    .pbch_done        (pbch_done),
    .cell_offset      (cell_offset),
    .chain_busy       (chain_busy),
    .chain_done       (chain_done),
    .chain_dropped    (chain_dropped)
  );

  cse_transform u_transform (
    .clk             (clk_half_root),
    .reset           (half_reset),
    .scan_en         (scan_en),
    .derotated_valid (derotated_valid),
    .derotated_first (derotated_first),
    .derotated_data  (derotated_data),
    .transform_done  (transform_done),
    .sss_bin_read    (sss_bin_read),
    .sss_bin_index   (sss_bin_index),
    .pbch_bin_read   (pbch_bin_read),
    .pbch_bin_index  (pbch_bin_index),
    .bin_data        (bin_data)
  );

  cse_sss u_sss (
    .clk              (clk_half_root),
    .reset            (half_reset),
    .scan_en          (scan_en),
    .quarter_phase    (quarter_phase),
    .admit_valid      (admit_valid),
    .admit_hypothesis (admit_hypothesis),
    .sss_start        (sss_start),
    .symbol_number    (symbol_number),
    .sss_bin_read     (sss_bin_read),
    .sss_bin_index    (sss_bin_index),
    .bin_data         (bin_data),
    .store_read       (store_read),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .sss_symbol_done  (sss_symbol_done),
    .sss_done         (sss_done),
    .cell_valid       (cell_valid),
    .cell_id          (cell_id),
    .cell_metric      (cell_metric)
  );

  wire         llr_beat_valid;
  wire [127:0] llr_beat_data;
  wire         llr_beat_taken;

  cse_pbch u_pbch (
    .clk                     (clk_half_root),
    .reset                   (half_reset),
    .scan_en                 (scan_en),
    .quarter_phase           (quarter_phase),
    .symbol_ready            (symbol_ready),
    .symbol_number           (symbol_number),
    .cell_valid              (cell_valid),
    .cell_id                 (cell_id),
    .pbch_bin_read           (pbch_bin_read),
    .pbch_bin_index          (pbch_bin_index),
    .bin_data                (bin_data),
    .pbch_symbol_done        (pbch_symbol_done),
    .pbch_done               (pbch_done),
    .store_read              (store_read),
    .store_write             (store_write),
    .store_address           (store_address),
    .store_write_data        (store_write_data),
    .store_read_data         (store_read_data),
    .block_valid             (block_valid),
    .block_index             (block_index),
    .block_power             (block_power),
    .block_quality           (block_quality),
    .combine_valid           (combine_valid),
    .combine_slot            (combine_slot),
    .combine_first           (combine_first),
    .combine_correct         (combine_correct),
    .combine_known           (combine_known),
    .combine_reference_frame (combine_reference_frame),
    .combine_frame           (combine_frame),
    .send_valid              (send_valid),
    .send_slot               (send_slot),
    .send_done               (send_done),
    .llr_clear_done          (llr_clear_done),
    .llr_beat_valid          (llr_beat_valid),
    .llr_beat_data           (llr_beat_data),
    .llr_beat_taken          (llr_beat_taken)
  );

  cse_llr_port u_llr_port (
    .clk            (clk_core_root),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .half_phase     (half_phase),
    .engine_ready   (engine_ready),
    .llr_beat_valid (llr_beat_valid),
    .llr_beat_data  (llr_beat_data),
    .llr_beat_taken (llr_beat_taken),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready)
  );

  // ==========================================================================
  // Quarter domain control and register ring
  // ==========================================================================
  wire         report_request;
  wire [63:0]  report_word;
  wire         report_taken;
  wire         measure_valid;
  wire [7:0]   measure_entry;
  wire [23:0]  measure_power;
  wire [23:0]  measure_quality;
  wire         measure_report_valid;
  wire [63:0]  measure_report_word;
  wire         measure_report_taken;
  wire         cell_list_request;
  wire         cell_list_write;
  wire         cell_list_phase;
  wire [6:0]   cell_list_address;
  wire [63:0]  cell_list_write_data;
  wire         cell_list_done;
  wire [63:0]  cell_list_read_data;
  wire         measure_request;
  wire         measure_write;
  wire [7:0]   measure_address;
  wire [63:0]  measure_write_data;
  wire         measure_done;
  wire [63:0]  measure_read_data;
  wire [15:0]  threshold_setting;
  wire [14:0]  mask_setting;
  wire [23:0]  burst_period;
  wire [23:0]  search_window;
  wire [3:0]   combine_period;
  wire [7:0]   peak_hold;
  wire [15:0]  admit_count;
  wire [15:0]  admit_drop_count;
  wire [15:0]  burst_count;

  cse_scheduler u_scheduler (
    .clk                     (clk_quarter_root),
    .reset                   (quarter_reset),
    .scan_en                 (scan_en),
    .sample_count            (sample_count),
    .newest_index            (newest_index),
    .window_next_end         (window_next_end),
    .threshold_setting       (threshold_setting),
    .mask_setting            (mask_setting),
    .burst_period            (burst_period),
    .search_window           (search_window),
    .combine_period          (combine_period),
    .peak_hold               (peak_hold),
    .peak_valid              (peak_valid),
    .peak_record             (peak_record),
    .peak_address            (peak_address),
    .peak_threshold          (peak_threshold),
    .peak_mask               (peak_mask),
    .admit_valid             (admit_valid),
    .admit_end_index         (admit_end_index),
    .admit_hypothesis        (admit_hypothesis),
    .chain_busy              (chain_busy),
    .chain_done              (chain_done),
    .chain_dropped           (chain_dropped),
    .cell_valid              (cell_valid),
    .cell_id                 (cell_id),
    .cell_metric             (cell_metric),
    .cell_offset             (cell_offset),
    .block_valid             (block_valid),
    .block_index             (block_index),
    .block_power             (block_power),
    .block_quality           (block_quality),
    .combine_valid           (combine_valid),
    .combine_slot            (combine_slot),
    .combine_first           (combine_first),
    .combine_correct         (combine_correct),
    .combine_known           (combine_known),
    .combine_reference_frame (combine_reference_frame),
    .combine_frame           (combine_frame),
    .send_valid              (send_valid),
    .send_slot               (send_slot),
    .send_done               (send_done),
    .cell_list_request       (cell_list_request),
    .cell_list_write         (cell_list_write),
    .cell_list_phase         (cell_list_phase),
    .cell_list_address       (cell_list_address),
    .cell_list_write_data    (cell_list_write_data),
    .cell_list_done          (cell_list_done),
    .cell_list_read_data     (cell_list_read_data),
    .measure_valid           (measure_valid),
    .measure_entry           (measure_entry),
    .measure_power           (measure_power),
    .measure_quality         (measure_quality),
    .measure_report_valid    (measure_report_valid),
    .measure_report_word     (measure_report_word),
    .measure_report_taken    (measure_report_taken),
    .report_request          (report_request),
    .report_word             (report_word),
    .report_taken            (report_taken),
    .admit_count             (admit_count),
    .admit_drop_count        (admit_drop_count),
    .burst_count             (burst_count)
  );

  cse_measure u_measure (
    .clk                  (clk_quarter_root),
    .reset                (quarter_reset),
    .scan_en              (scan_en),
    .measure_valid        (measure_valid),
    .measure_entry        (measure_entry),
    .measure_power        (measure_power),
    .measure_quality      (measure_quality),
    .measure_report_valid (measure_report_valid),
    .measure_report_word  (measure_report_word),
    .measure_report_taken (measure_report_taken),
    .measure_request      (measure_request),
    .measure_write        (measure_write),
    .measure_address      (measure_address),
    .measure_write_data   (measure_write_data),
    .measure_done         (measure_done),
    .measure_read_data    (measure_read_data),
    .measure_clear_done   (measure_clear_done)
  );

  cse_report_port u_report_port (
    .clk            (clk_core_root),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .quarter_phase  (quarter_phase),
    .engine_ready   (engine_ready),
    .report_request (report_request),
    .report_word    (report_word),
    .report_taken   (report_taken),
    .report_data    (report_data),
    .report_valid   (report_valid),
    .report_ready   (report_ready)
  );

  wire         access_request;
  wire         access_write;
  wire         access_nop;
  wire         replica_locked;
  wire [15:0]  access_address;
  wire [63:0]  access_write_data;
  wire         access_acknowledge;
  wire [63:0]  access_read_data;

  cse_regs u_regs (
    .clk                  (clk_quarter_root),
    .reset                (quarter_reset),
    .scan_en              (scan_en),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_nop           (access_nop),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_acknowledge   (access_acknowledge),
    .access_read_data     (access_read_data),
    .engine_ready         (engine_ready),
    .search_enable        (search_enable),
    .replica_locked       (replica_locked),
    .search_running       (search_running),
    .overrun              (overrun),
    .overrun_clear        (overrun_clear),
    .drop_count           (drop_count),
    .sample_count         (sample_count),
    .chain_busy           (chain_busy),
    .admit_count          (admit_count),
    .admit_drop_count     (admit_drop_count),
    .burst_count          (burst_count),
    .threshold_setting    (threshold_setting),
    .mask_setting         (mask_setting),
    .burst_period         (burst_period),
    .search_window        (search_window),
    .combine_period       (combine_period),
    .peak_hold            (peak_hold),
    .replica_request      (replica_request),
    .replica_write        (replica_write),
    .replica_address      (replica_address),
    .replica_write_data   (replica_write_data),
    .replica_done         (replica_done),
    .replica_refused      (replica_refused),
    .replica_read_data    (replica_read_data),
    .candidate_request    (candidate_request),
    .candidate_address    (candidate_address),
    .candidate_done       (candidate_done),
    .candidate_read_data  (candidate_read_data),
    .cell_list_request    (cell_list_request),
    .cell_list_write      (cell_list_write),
    .cell_list_phase      (cell_list_phase),
    .cell_list_address    (cell_list_address),
    .cell_list_write_data (cell_list_write_data),
    .cell_list_done       (cell_list_done),
    .cell_list_read_data  (cell_list_read_data),
    .measure_request      (measure_request),
    .measure_write        (measure_write),
    .measure_address      (measure_address),
    .measure_write_data   (measure_write_data),
    .measure_done         (measure_done),
    .measure_read_data    (measure_read_data)
  );

  cse_ring_node u_ring_node (
    .clk                (clk_ring_root),
    .reset              (ring_reset),
    .scan_en            (scan_en),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .engine_ready       (engine_ready),
    .replica_locked     (replica_locked),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_nop         (access_nop),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

endmodule
