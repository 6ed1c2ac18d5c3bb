// ============================================================================
// cse_regs.v : register map, memory windows and ring crossing
// ============================================================================
module cse_regs (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // Ring crossing
  input  wire        access_request,
  input  wire        access_write,
  input  wire        access_nop,
  input  wire [15:0] access_address,
  input  wire [63:0] access_write_data,
  output reg         access_acknowledge,
  output reg  [63:0] access_read_data,

  // Readiness and status
  input  wire        engine_ready,
  output reg         search_enable,
  output reg         replica_locked,
  input  wire        search_running,
  input  wire        overrun,
  output reg         overrun_clear,
  input  wire [15:0] drop_count,
  input  wire [23:0] sample_count,
  input  wire        chain_busy,
  input  wire [15:0] admit_count,
  input  wire [15:0] admit_drop_count,
  input  wire [15:0] burst_count,

  // Settings
  output reg  [15:0] threshold_setting,
  output reg  [14:0] mask_setting,
  output reg  [23:0] burst_period,
  output reg  [23:0] search_window,
  output reg  [3:0]  combine_period,
  output reg  [7:0]  peak_hold,

  // Replica window
  output reg         replica_request,
  output wire        replica_write,
  output wire [7:0]  replica_address,
  output wire [29:0] replica_write_data,
  input  wire        replica_done,
  // The node refuses replica writes while locked, and the array refuses
  // them again itself. No register field shows the second refusal.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        replica_refused,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [29:0] replica_read_data,

  // Candidate window
  output reg         candidate_request,
  output wire [8:0]  candidate_address,
  input  wire        candidate_done,
  input  wire [33:0] candidate_read_data,

  // Cell list window
  output reg         cell_list_request,
  output wire        cell_list_write,
  output wire        cell_list_phase,
  output wire [6:0]  cell_list_address,
  output wire [63:0] cell_list_write_data,
  input  wire        cell_list_done,
  input  wire [63:0] cell_list_read_data,

  // Measurement window
  output reg         measure_request,
  output wire        measure_write,
  output wire [7:0]  measure_address,
  output wire [63:0] measure_write_data,
  input  wire        measure_done,
  input  wire [63:0] measure_read_data
);

  // ==========================================================================
  // Addresses and codes
  // ==========================================================================
  localparam [3:0] ADDRESS_IDENTITY       = 4'h0;
  localparam [3:0] ADDRESS_CONTROL        = 4'h1;
  localparam [3:0] ADDRESS_STATUS         = 4'h2;
  localparam [3:0] ADDRESS_THRESHOLD      = 4'h3;
  localparam [3:0] ADDRESS_MASK           = 4'h4;
  localparam [3:0] ADDRESS_BURST_PERIOD   = 4'h5;
  localparam [3:0] ADDRESS_SEARCH_WINDOW  = 4'h6;
  localparam [3:0] ADDRESS_COMBINE_PERIOD = 4'h7;
  localparam [3:0] ADDRESS_PEAK_HOLD      = 4'h8;
  localparam [3:0] ADDRESS_FRAME_PHASE    = 4'h9;
  localparam [3:0] ADDRESS_DROP_COUNT     = 4'hA;
  localparam [3:0] ADDRESS_SAMPLE_COUNT   = 4'hB;
  localparam [3:0] ADDRESS_ADMIT_COUNT    = 4'hC;
  localparam [3:0] ADDRESS_BURST_COUNT    = 4'hD;

  localparam [63:0] IDENTITY = 64'h0000_0000_0C5E_0001;

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_CAPTURE = 3'd1;
  localparam [2:0] STATE_WORK    = 3'd2;
  localparam [2:0] STATE_WAIT    = 3'd3;
  localparam [2:0] STATE_ACK     = 3'd4;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================
  wire request_synchronized;

  cse_sync u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_synchronized)
  );

  // A request that is high when the block leaves reset is stale. The rule
  // is held while the engine is not ready, because a request raised during
  // a short reset may pass the synchronizer only after the release. The
  // node lowers it within three ring cycles, long before the engine is ready.
  reg       waiting_low;
  reg [2:0] state;

  always @(posedge clk) begin
    if (reset || !engine_ready)
      waiting_low <= 1'b1;
    else if (!request_synchronized)
      waiting_low <= 1'b0;
  end

  // ==========================================================================
  // Storage clock
  // ==========================================================================
  reg  storage_enable;
  wire storage_clk;

  always @(posedge clk) begin
    if (reset)
      storage_enable <= 1'b1;
    else
      storage_enable <= request_synchronized | (state != STATE_IDLE);
  end

  cse_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (storage_enable),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  // ==========================================================================
  // Access copy
  // ==========================================================================
  // Taken from the ring node's holding registers while its request is high,
  // so the node may change them once the request has fallen.
  reg        copy_write;
  reg        copy_nop;
  reg [15:0] copy_address;
  reg [63:0] copy_data;

  always @(posedge storage_clk) begin
    if (reset) begin
      copy_write   <= 1'b0;
      copy_nop     <= 1'b0;
      copy_address <= 16'd0;
      copy_data    <= 64'd0;
    end else if (state == STATE_CAPTURE) begin
      copy_write   <= access_write;
      copy_nop     <= access_nop;
      copy_address <= access_address;
      copy_data    <= access_write_data;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  wire       in_registers;
  wire       in_replicas;
  wire       in_candidates;
  wire       in_measurements;
  wire       in_cell_list;
  wire [3:0] register_number;
  wire       register_read_only;
  wire       frame_phase_write;

  assign register_number    = copy_address[3:0];
  assign in_registers       = (copy_address[15:4] == 12'h000) & (copy_address[3:0] <= 4'hD);
  assign in_replicas        = (copy_address[15:8] == 8'h10);
  assign in_candidates      = (copy_address[15:9] == 7'b0010_000);
  assign in_measurements    = (copy_address[15:8] == 8'h30);
  assign in_cell_list       = (copy_address[15:7] == 9'b0100_0000_0);
  assign register_read_only = (register_number == ADDRESS_IDENTITY)
                            | (register_number == ADDRESS_STATUS)
                            | (register_number >= ADDRESS_DROP_COUNT);
  assign frame_phase_write  = in_registers & (register_number == ADDRESS_FRAME_PHASE) & copy_write;

  // ==========================================================================
  // Window outputs
  // ==========================================================================
  assign replica_write        = copy_write;
  assign replica_address      = copy_address[7:0];
  assign replica_write_data   = copy_data[29:0];
  assign candidate_address    = copy_address[8:0];
  assign measure_write        = copy_write;
  assign measure_address      = copy_address[7:0];
  assign measure_write_data   = copy_data;
  assign cell_list_write      = copy_write;
  assign cell_list_phase      = frame_phase_write;
  assign cell_list_address    = frame_phase_write ? {2'b00, copy_data[4:0]} : copy_address[6:0];
  assign cell_list_write_data = frame_phase_write ? {42'd0, copy_data[14:5], copy_data[15], 11'd0} : copy_data;

  // ==========================================================================
  // Register read values
  // ==========================================================================
  reg [63:0] register_value;

  always @(*) begin
    case (register_number)
      ADDRESS_IDENTITY:       register_value = IDENTITY;
      ADDRESS_CONTROL:        register_value = {63'd0, search_enable};
      ADDRESS_STATUS:         register_value = {60'd0, chain_busy, overrun, search_running, engine_ready};
      ADDRESS_THRESHOLD:      register_value = {48'd0, threshold_setting};
      ADDRESS_MASK:           register_value = {49'd0, mask_setting};
      ADDRESS_BURST_PERIOD:   register_value = {40'd0, burst_period};
      ADDRESS_SEARCH_WINDOW:  register_value = {40'd0, search_window};
      ADDRESS_COMBINE_PERIOD: register_value = {60'd0, combine_period};
      ADDRESS_PEAK_HOLD:      register_value = {56'd0, peak_hold};
      ADDRESS_DROP_COUNT:     register_value = {48'd0, drop_count};
      ADDRESS_SAMPLE_COUNT:   register_value = {40'd0, sample_count};
      ADDRESS_ADMIT_COUNT:    register_value = {32'd0, admit_drop_count, admit_count};
      ADDRESS_BURST_COUNT:    register_value = {48'd0, burst_count};
      default:                register_value = 64'd0;
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  wire window_done;

  assign window_done = replica_done | candidate_done | measure_done | cell_list_done;

  always @(posedge clk) begin
    if (reset) begin
      state              <= STATE_IDLE;
      access_acknowledge <= 1'b0;
      replica_request    <= 1'b0;
      candidate_request  <= 1'b0;
      measure_request    <= 1'b0;
      cell_list_request  <= 1'b0;
      overrun_clear      <= 1'b0;
    end else begin
      overrun_clear <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (request_synchronized && !waiting_low)
            state <= STATE_CAPTURE;
        end

        STATE_CAPTURE: begin
          state <= STATE_WORK;
        end

        STATE_WORK: begin
          if (copy_nop || in_registers) begin
            if (!copy_nop && frame_phase_write) begin
              cell_list_request <= 1'b1;
              state             <= STATE_WAIT;
            end else begin
              if (!copy_nop && copy_write && register_number == ADDRESS_CONTROL)
                overrun_clear <= copy_data[1];
              access_acknowledge <= 1'b1;
              state              <= STATE_ACK;
            end
          end else if (in_replicas) begin
            replica_request <= 1'b1;
            state           <= STATE_WAIT;
          end else if (in_candidates && !copy_write) begin
            candidate_request <= 1'b1;
            state             <= STATE_WAIT;
          end else if (in_measurements) begin
            measure_request <= 1'b1;
            state           <= STATE_WAIT;
          end else if (in_cell_list) begin
            cell_list_request <= 1'b1;
            state             <= STATE_WAIT;
          end else begin
            access_acknowledge <= 1'b1;
            state              <= STATE_ACK;
          end
        end

        STATE_WAIT: begin
          if (window_done) begin
            replica_request    <= 1'b0;
            candidate_request  <= 1'b0;
            measure_request    <= 1'b0;
            cell_list_request  <= 1'b0;
            access_acknowledge <= 1'b1;
            state              <= STATE_ACK;
          end
        end

        default: begin
          if (!request_synchronized) begin
            access_acknowledge <= 1'b0;
            state              <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Settings, read data and status
  // ==========================================================================
  wire register_write;

  assign register_write = (state == STATE_WORK) & ~copy_nop & in_registers & copy_write & ~register_read_only;

  always @(posedge storage_clk) begin
    if (reset) begin
      search_enable     <= 1'b0;
      threshold_setting <= 16'hFFFF;
      mask_setting      <= 15'h7FFF;
      burst_period      <= 24'd153600;
      search_window     <= 24'd0;
      combine_period    <= 4'd1;
      peak_hold         <= 8'd8;
      access_read_data  <= 64'd0;
    end else begin
      if (register_write) begin
        case (register_number)
          ADDRESS_CONTROL:        search_enable     <= copy_data[0];
          ADDRESS_THRESHOLD:      threshold_setting <= copy_data[15:0];
          ADDRESS_MASK:           mask_setting      <= copy_data[14:0];
          ADDRESS_BURST_PERIOD:   burst_period      <= copy_data[23:0];
          ADDRESS_SEARCH_WINDOW:  search_window     <= copy_data[23:0];
          ADDRESS_COMBINE_PERIOD: combine_period    <= copy_data[3:0];
          ADDRESS_PEAK_HOLD:      peak_hold         <= copy_data[7:0];
          default:                search_enable     <= search_enable;
        endcase
      end

      if (state == STATE_WORK)
        access_read_data <= (copy_nop || copy_write || !in_registers) ? 64'd0 : register_value;

      if (state == STATE_WAIT && replica_done)
        access_read_data <= {34'd0, replica_read_data};
      if (state == STATE_WAIT && candidate_done)
        access_read_data <= {30'd0, candidate_read_data};
      if (state == STATE_WAIT && measure_done)
        access_read_data <= measure_read_data;
      if (state == STATE_WAIT && cell_list_done)
        access_read_data <= frame_phase_write ? 64'd0 : cell_list_read_data;
    end
  end

  // ==========================================================================
  // Replica lock
  // ==========================================================================
  always @(posedge clk) begin
    if (reset) begin
      replica_locked <= 1'b0;
    end else begin
      replica_locked <= search_enable | search_running;
    end
  end

endmodule
