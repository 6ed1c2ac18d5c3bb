// ============================================================================
// cse_measure.v : measurement memory and accumulation
// ============================================================================
module cse_measure (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        measure_valid,
  input  wire [7:0]  measure_entry,
  input  wire [23:0] measure_power,
  input  wire [23:0] measure_quality,
  output reg         measure_report_valid,
  output wire [63:0] measure_report_word,
  input  wire        measure_report_taken,
  input  wire        measure_request,
  input  wire        measure_write,
  input  wire [7:0]  measure_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] measure_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         measure_done,
  output reg  [63:0] measure_read_data,
  output reg         measure_clear_done
);

  // ==========================================================================
  // States
  // ==========================================================================
  localparam [2:0] STATE_CLEAR   = 3'd0;
  localparam [2:0] STATE_IDLE    = 3'd1;
  localparam [2:0] STATE_READ    = 3'd2;
  localparam [2:0] STATE_CAPTURE = 3'd3;
  localparam [2:0] STATE_ADD     = 3'd4;
  localparam [2:0] STATE_WRITE   = 3'd5;
  localparam [2:0] STATE_RING    = 3'd6;

  localparam [21:0] SUM_MAX = 22'h3FFFFF;

  reg  [2:0]  state;
  reg  [7:0]  clear_address;

  // ==========================================================================
  // Waiting requests
  // ==========================================================================
  reg         update_pending;
  reg  [7:0]  update_entry;
  reg  [23:0] update_power;
  reg  [23:0] update_quality;
  reg         ring_pending;
  reg         ring_older;
  reg         ring_active;
  wire        ring_new;
  wire        start_update;
  wire        start_ring;

  assign ring_new     = measure_request & ~ring_pending & ~ring_active & ~measure_done;
  assign start_ring   = (state == STATE_IDLE) & ring_pending & (ring_older | ~update_pending | measure_report_valid);
  assign start_update = (state == STATE_IDLE) & update_pending & ~measure_report_valid & ~start_ring;

  always @(posedge clk) begin
    if (reset) begin
      update_pending <= 1'b0;
      update_entry   <= 8'd0;
      update_power   <= 24'd0;
      update_quality <= 24'd0;
    end else if (measure_valid) begin
      update_pending <= 1'b1;
      update_entry   <= measure_entry;
      update_power   <= measure_power;
      update_quality <= measure_quality;
    end else if (start_update) begin
      update_pending <= 1'b0;
    end
  end

  // A ring request that arrives while an update waits goes after it.
  always @(posedge clk) begin
    if (reset) begin
      ring_pending <= 1'b0;
      ring_older   <= 1'b0;
    end else begin
      if (ring_new)
        ring_pending <= 1'b1;
      else if (start_ring)
        ring_pending <= 1'b0;
      if (ring_new)
        ring_older <= ~update_pending & ~measure_valid;
      else if (measure_valid & ~ring_pending)
        ring_older <= 1'b0;
    end
  end

  // ==========================================================================
  // Memory port registers
  // ==========================================================================
  reg         memory_enable;
  reg         memory_write;
  reg  [7:0]  memory_address;
  reg  [63:0] memory_write_data;
  wire [63:0] memory_read_data;

  cse_sram_256x64 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  reg         ring_is_write;
  reg  [51:0] read_word;
  reg  [7:0]  report_entry;
  reg  [51:0] report_fields;
  wire [7:0]  count_sum;
  wire [22:0] power_sum;
  wire [22:0] quality_sum;
  wire [7:0]  count_next;
  wire [21:0] power_next;
  wire [21:0] quality_next;

  always @(posedge clk) begin
    if (reset) begin
      state              <= STATE_CLEAR;
      clear_address      <= 8'd0;
      measure_clear_done <= 1'b0;
      memory_enable      <= 1'b0;
      memory_write       <= 1'b0;
      memory_address     <= 8'd0;
      ring_active        <= 1'b0;
      ring_is_write      <= 1'b0;
      measure_done       <= 1'b0;
    end else begin
      measure_done <= 1'b0;
      case (state)

        // Clear every entry after reset
        STATE_CLEAR: begin
          memory_enable  <= 1'b1;
          memory_write   <= 1'b1;
          memory_address <= clear_address;
          clear_address  <= clear_address + 8'd1;
          if (clear_address == 8'd255)
            state <= STATE_IDLE;
        end

        STATE_IDLE: begin
          memory_enable <= 1'b0;
          memory_write  <= 1'b0;
          if (memory_enable)
            measure_clear_done <= 1'b1;
          if (start_ring) begin
            memory_enable  <= 1'b1;
            memory_write   <= measure_write;
            memory_address <= measure_address;
            ring_active    <= 1'b1;
            ring_is_write  <= measure_write;
            state          <= STATE_RING;
          end else if (start_update) begin
            memory_enable  <= 1'b1;
            memory_address <= update_entry;
            state          <= STATE_READ;
          end
        end

        // Ring access: a write is done when the memory takes it
        STATE_RING: begin
          memory_enable <= 1'b0;
          memory_write  <= 1'b0;
          if (ring_is_write) begin
            measure_done <= 1'b1;
            ring_active  <= 1'b0;
            state        <= STATE_IDLE;
          end else begin
            state <= STATE_CAPTURE;
          end
        end

        STATE_READ: begin
          memory_enable <= 1'b0;
          state         <= STATE_CAPTURE;
        end

        STATE_CAPTURE: begin
          if (ring_active) begin
            measure_done <= 1'b1;
            ring_active  <= 1'b0;
            state        <= STATE_IDLE;
          end else begin
            state <= STATE_ADD;
          end
        end

        STATE_ADD: begin
          memory_enable <= 1'b1;
          memory_write  <= 1'b1;
          state         <= STATE_WRITE;
        end

        default: begin
          memory_enable <= 1'b0;
          memory_write  <= 1'b0;
          state         <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Datapath on a gated clock
  // ==========================================================================
  // The enable is raised by a waiting request, one cycle before the
  // sequencer starts it and loads the write data register.
  reg  datapath_enable;
  wire datapath_clk;

  always @(posedge clk) begin
    if (reset)
      datapath_enable <= 1'b1;
    else
      datapath_enable <= ring_new | ring_pending | measure_valid | update_pending | (state != STATE_IDLE);
  end

  cse_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  assign count_sum    = read_word[51:44] + {7'd0, (read_word[51:44] != 8'hFF)};
  assign power_sum    = {1'b0, read_word[43:22]} + {1'b0, update_power[21:0]};
  assign quality_sum  = {1'b0, read_word[21:0]} + {1'b0, update_quality[21:0]};
  assign count_next   = count_sum;
  assign power_next   = (power_sum[22] | (|update_power[23:22])) ? SUM_MAX : power_sum[21:0];
  assign quality_next = (quality_sum[22] | (|update_quality[23:22])) ? SUM_MAX : quality_sum[21:0];

  always @(posedge datapath_clk) begin
    if (reset) begin
      read_word         <= 52'd0;
      memory_write_data <= 64'd0;
      report_entry      <= 8'd0;
      report_fields     <= 52'd0;
      measure_read_data <= 64'd0;
    end else begin
      if (state == STATE_CAPTURE)
        read_word <= memory_read_data[51:0];
      if (state == STATE_CAPTURE && ring_active)
        measure_read_data <= memory_read_data;
      if (start_ring)
        memory_write_data <= {12'd0, measure_write_data[51:0]};
      else if (state == STATE_ADD)
        memory_write_data <= {12'd0, count_next, power_next, quality_next};
      if (state == STATE_ADD) begin
        report_entry  <= update_entry;
        report_fields <= {count_next, power_next, quality_next};
      end
    end
  end

  // ==========================================================================
  // Report word
  // ==========================================================================
  always @(posedge clk) begin
    if (reset)
      measure_report_valid <= 1'b0;
    else if (state == STATE_ADD)
      measure_report_valid <= 1'b1;
    else if (measure_report_taken)
      measure_report_valid <= 1'b0;
  end

  assign measure_report_word = {4'h2, report_entry, report_fields};

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge clk) begin
    if (!reset && measure_valid)
      assert (!update_pending);
  end

endmodule
