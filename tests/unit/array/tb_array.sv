// ============================================================================
// tb_array.sv : unit testbench of the core datapath
// ============================================================================
`timescale 1ns/1ps

module tb_array;

  // ==========================================================================
  // Case files
  // ==========================================================================
  localparam MAX_SAMPLES  = 4096;
  localparam MAX_COMMANDS = 1024;

  reg [63:0]  sample_memory  [0:MAX_SAMPLES-1];
  reg [15:0]  gap_memory     [0:MAX_SAMPLES-1];
  reg [31:0]  command_memory [0:4*MAX_COMMANDS-1];
  reg [31:0]  size_memory    [0:2];
  integer     sample_total;
  integer     command_total;
  integer     reset_sample;
  integer     log_file;
  reg [1023:0] case_dir;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("no +case= given");
      $finish;
    end
    $readmemh({case_dir, "/samples.hex"}, sample_memory);
    $readmemh({case_dir, "/gaps.hex"}, gap_memory);
    $readmemh({case_dir, "/commands.hex"}, command_memory);
    $readmemh({case_dir, "/sizes.hex"}, size_memory);
    sample_total  = size_memory[0];
    command_total = size_memory[1];
    reset_sample  = size_memory[2];
    log_file      = $fopen({case_dir, "/sim.log"}, "w");
  end

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  reg clk_core   = 1'b0;
  reg rst_core_n = 1'b0;

  always #0.5 clk_core = ~clk_core;

  // A case may ask for one core reset in mid-traffic, when the sample
  // source reaches a given sample. The source starts again from sample 0.
  integer sample_number;

  initial begin
    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    if (reset_sample > 0) begin
      wait (sample_number == reset_sample);
      @(posedge clk_core);
      rst_core_n = 1'b0;
      repeat (10) @(posedge clk_core);
      rst_core_n = 1'b1;
    end
  end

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

  cse_clkgen u_clkgen (
    .clk_core         (clk_core),
    .clk_ring         (1'b0),
    .clk_scan         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (1'b1),
    .clk_core_root    (clk_core_root),
    .clk_half_root    (clk_half_root),
    .clk_quarter_root (clk_quarter_root),
    .clk_ring_root    (clk_ring_root),
    .half_phase       (half_phase),
    .quarter_phase    (quarter_phase),
    .core_reset       (core_reset),
    .half_reset       (half_reset),
    .quarter_reset    (quarter_reset),
    .ring_reset       (ring_reset)
  );

  // ==========================================================================
  // Units under test
  // ==========================================================================
  reg  [63:0]  sample_data;
  reg          sample_valid;
  reg          engine_ready;
  reg          search_enable;
  reg          overrun_clear;
  reg  [47:0]  peak_threshold;
  reg  [14:0]  peak_mask;
  reg          admit_valid;
  reg  [11:0]  admit_end_index;
  reg  [3:0]   admit_hypothesis;
  reg          replica_request;
  reg          replica_write;
  reg  [7:0]   replica_address;
  reg  [29:0]  replica_write_data;
  reg          candidate_request;
  reg  [8:0]   candidate_address;
  reg          load_request;
  reg  [11:0]  load_first_index;

  wire         overrun;
  wire [15:0]  drop_count;
  wire [23:0]  sample_count;
  wire [11:0]  newest_index;
  wire         search_running;
  wire         peak_valid;
  wire [33:0]  peak_record;
  wire [8:0]   peak_address;
  wire         replica_done;
  wire         replica_refused;
  wire [29:0]  replica_read_data;
  wire         candidate_done;
  wire [33:0]  candidate_read_data;
  wire         partial_valid;
  wire [191:0] partial_data;
  wire         load_valid;
  wire [63:0]  load_data;
  wire         load_overwritten;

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
    .scan_en          (1'b0),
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
    .scan_en          (1'b0),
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
    .scan_en            (1'b0),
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
    .scan_en             (1'b0),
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
    .window_next_end     (),
    .peak_valid          (peak_valid),
    .peak_record         (peak_record),
    .peak_address        (peak_address),
    .candidate_request   (candidate_request),
    .candidate_address   (candidate_address),
    .candidate_done      (candidate_done),
    .candidate_read_data (candidate_read_data)
  );

  // ==========================================================================
  // Sample source
  // ==========================================================================
  integer gap;

  always @(posedge clk_core_root) begin
    if (core_reset) begin
      sample_valid  <= 1'b0;
      sample_data   <= 64'd0;
      sample_number <= 0;
      gap           <= 0;
    end else if (gap > 0) begin
      sample_valid <= 1'b0;
      gap          <= gap - 1;
    end else if (sample_number < sample_total && engine_ready) begin
      sample_valid  <= 1'b1;
      sample_data   <= sample_memory[sample_number];
      gap           <= gap_memory[sample_number] - 1;
      sample_number <= sample_number + 1;
    end else begin
      sample_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Command sequencer in the quarter domain
  // ==========================================================================
  localparam COMMAND_SEARCH     = 1;
  localparam COMMAND_THRESHOLD  = 2;
  localparam COMMAND_MASK       = 3;
  localparam COMMAND_ADMIT      = 4;
  localparam COMMAND_LOAD       = 5;
  localparam COMMAND_REPLICA_RD = 6;
  localparam COMMAND_REPLICA_WR = 7;
  localparam COMMAND_CANDIDATE  = 8;
  localparam COMMAND_CLEAR      = 9;
  localparam COMMAND_READY      = 10;
  localparam COMMAND_STATUS     = 11;
  localparam COMMAND_WAIT       = 12;

  integer     command;
  integer     state;
  integer     wait_count;
  reg         load_go;
  reg         load_finished;
  reg  [11:0] load_first;
  reg  [11:0] last_written;
  wire [31:0] trigger  = command_memory[4*command];
  wire [31:0] code     = command_memory[4*command+1];
  wire [31:0] first    = command_memory[4*command+2];
  wire [31:0] second   = command_memory[4*command+3];
  wire [11:0] relative_index;

  // An index argument with bit 31 set counts back from the newest write.
  assign relative_index = first[31] ? last_written - first[11:0] : first[11:0];

  always @(posedge clk_core_root) begin
    if (core_reset)
      last_written <= 12'hFFF;
    else if (write_valid)
      last_written <= write_index;
  end

  // Core cycles from the rise of replica_request to the rise of replica_done
  integer replica_cycles;

  always @(posedge clk_core_root) begin
    if (core_reset || !replica_request)
      replica_cycles <= 0;
    else if (!replica_done)
      replica_cycles <= replica_cycles + 1;
  end

  always @(posedge clk_quarter_root) begin
    if (quarter_reset) begin
      command            <= 0;
      state              <= 0;
      wait_count         <= 0;
      engine_ready       <= 1'b0;
      search_enable      <= 1'b0;
      overrun_clear      <= 1'b0;
      peak_threshold     <= 48'hFFFF_FFFF_FFFF;
      peak_mask          <= 15'h7FFF;
      admit_valid        <= 1'b0;
      admit_end_index    <= 12'd0;
      admit_hypothesis   <= 4'd0;
      replica_request    <= 1'b0;
      replica_write      <= 1'b0;
      replica_address    <= 8'd0;
      replica_write_data <= 30'd0;
      candidate_request  <= 1'b0;
      candidate_address  <= 9'd0;
      load_go            <= 1'b0;
      load_first         <= 12'd0;
    end else begin
      admit_valid   <= 1'b0;
      overrun_clear <= 1'b0;
      case (state)
        0: begin
          if (command < command_total && sample_number >= trigger) begin
            case (code)
              COMMAND_SEARCH: begin
                search_enable <= first[0];
                $fdisplay(log_file, "C search %0d %0d", first, sample_number);
                command       <= command + 1;
              end
              COMMAND_THRESHOLD: begin
                peak_threshold <= {second[15:0], first};
                command        <= command + 1;
              end
              COMMAND_MASK: begin
                peak_mask <= first[14:0];
                command   <= command + 1;
              end
              COMMAND_ADMIT: begin
                admit_valid      <= 1'b1;
                admit_end_index  <= relative_index;
                admit_hypothesis <= second[3:0];
                $fdisplay(log_file, "A %0d %0d", relative_index, second);
                command          <= command + 1;
              end
              COMMAND_LOAD: begin
                load_go    <= 1'b1;
                load_first <= relative_index;
                state      <= 1;
              end
              COMMAND_REPLICA_RD, COMMAND_REPLICA_WR: begin
                replica_request    <= 1'b1;
                replica_write      <= (code == COMMAND_REPLICA_WR);
                replica_address    <= first[7:0];
                replica_write_data <= second[29:0];
                state              <= 2;
              end
              COMMAND_CANDIDATE: begin
                candidate_request <= 1'b1;
                candidate_address <= first[8:0];
                state             <= 3;
              end
              COMMAND_CLEAR: begin
                overrun_clear <= 1'b1;
                command       <= command + 1;
              end
              COMMAND_READY: begin
                engine_ready <= first[0];
                command      <= command + 1;
              end
              COMMAND_STATUS: begin
                $fdisplay(log_file, "S %0d %0d %0d %0d %0d", drop_count, overrun, sample_count, newest_index, sample_number);
                command <= command + 1;
              end
              default: begin
                wait_count <= first;
                state      <= 4;
              end
            endcase
          end
        end
        1: begin
          if (load_finished) begin
            load_go <= 1'b0;
            state   <= 5;
          end
        end
        2: begin
          if (replica_done) begin
            replica_request <= 1'b0;
            $fdisplay(log_file, "Q %0d %0d %0d %0d %0d %0d", replica_write, replica_address, replica_write_data, replica_refused, replica_read_data, replica_cycles);
            command         <= command + 1;
            state           <= 0;
          end
        end
        3: begin
          if (candidate_done) begin
            candidate_request <= 1'b0;
            $fdisplay(log_file, "K %0d %0d", candidate_address, candidate_read_data);
            command           <= command + 1;
            state             <= 0;
          end
        end
        4: begin
          if (wait_count == 0) begin
            command <= command + 1;
            state   <= 0;
          end else begin
            wait_count <= wait_count - 1;
          end
        end
        default: begin
          if (!load_finished) begin
            command <= command + 1;
            state   <= 0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Load client in the half domain
  // ==========================================================================
  integer load_count;

  always @(posedge clk_half_root) begin
    if (half_reset) begin
      load_request     <= 1'b0;
      load_first_index <= 12'd0;
      load_finished    <= 1'b0;
      load_count       <= 0;
    end else if (!load_go) begin
      load_finished <= 1'b0;
    end else if (!load_request && !load_finished) begin
      load_request     <= 1'b1;
      load_first_index <= load_first;
      load_count       <= 0;
      $fdisplay(log_file, "LS %0d %0d", load_first, last_written);
    end else if (load_request) begin
      if (load_valid) begin
        $fdisplay(log_file, "L %0d %016x", load_count, load_data);
        load_count <= load_count + 1;
        if (load_count == 255) begin
          load_request  <= 1'b0;
          load_finished <= 1'b1;
        end
      end else if (load_overwritten) begin
        $fdisplay(log_file, "LO %0d", sample_number);
        load_request  <= 1'b0;
        load_finished <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================
  reg partial_seen;
  reg reset_seen;

  // The log marks the cycle in which the domain reset reaches the units.
  always @(posedge clk_core) begin
    reset_seen <= core_reset;
    if (core_reset && !reset_seen && sample_number != 0)
      $fdisplay(log_file, "RESET %0d", sample_number);
  end

  always @(posedge clk_core_root) begin
    if (core_reset) begin
      partial_seen <= 1'b0;
    end else begin
      if (write_valid)
        $fdisplay(log_file, "W %0d %016x", write_index, write_data);
      if (quarter_phase && peak_valid)
        $fdisplay(log_file, "LAT %0d %0d", u_peak.peak_on_time, u_peak.capture_age);
      if (u_ingress.take)
        $fdisplay(log_file, "T %0d %0d %0d", u_ingress.drop, u_ingress.next_index, array_next_end);
      if (u_peak.drain_start)
        $fdisplay(log_file, "D %0d %0d %0d %0d", result_group, result_end_index, peak_threshold, peak_mask);
      if (u_peak.drain_start || u_peak.draining)
        $fdisplay(log_file, "B %0d %0d %0d %048x", result_group, result_end_index, result_select, result_data);
      partial_seen <= partial_valid;
      if (partial_valid && !partial_seen)
        $fdisplay(log_file, "E %048x", partial_data);
      if (load_valid && !load_request)
        $fdisplay(log_file, "X load_valid without request");
    end
  end

  always @(posedge clk_quarter_root) begin
    if (!quarter_reset && peak_valid)
      $fdisplay(log_file, "P %0d %0d", peak_record, peak_address);
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  integer idle_cycles;

  always @(posedge clk_core_root) begin
    if (core_reset) begin
      idle_cycles <= 0;
    end else if (sample_number >= sample_total && command >= command_total) begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles == 2000) begin
        $fdisplay(log_file, "S %0d %0d %0d %0d %0d", drop_count, overrun, sample_count, newest_index, sample_number);
        $fdisplay(log_file, "END");
        $fclose(log_file);
        $finish;
      end
    end
  end

endmodule
