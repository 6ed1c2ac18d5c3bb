// ============================================================================
// cse_ingress.v : sample port, sample index and drop rule
// ============================================================================
module cse_ingress (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        quarter_phase,
  input  wire        engine_ready,

  // Sample port
  input  wire [63:0] sample_data,
  input  wire        sample_valid,

  // Sample buffer and array
  input  wire [11:0] array_next_end,
  output reg         write_valid,
  output reg  [11:0] write_index,
  output reg  [63:0] write_data,
  output reg         write_next_valid,
  output wire [1:0]  write_next_bank,

  // Status
  output reg  [11:0] newest_index,
  output reg  [23:0] sample_count,
  output reg         overrun,
  output reg  [15:0] drop_count,
  input  wire        overrun_clear
);

  localparam WAITING_LIMIT = 12'd4;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  // The data registers carry SRAM data and take no reset.
  reg        port_valid;
  reg [63:0] port_data;

  always @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= sample_valid;
  end

  always @(posedge clk) begin
    port_data <= sample_data;
  end

  // ==========================================================================
  // Take and drop decision
  // ==========================================================================
  reg  [11:0] next_index;
  reg  [11:0] announce_index;
  reg  [63:0] announce_data;
  wire [11:0] waiting;
  wire        take;
  wire        drop;
  wire        keep;

  assign waiting = next_index - array_next_end;
  assign take    = port_valid & engine_ready;
  assign drop    = take & ~waiting[11] & (waiting >= WAITING_LIMIT);
  assign keep    = take & ~drop;

  always @(posedge clk) begin
    if (reset) begin
      next_index       <= 12'd0;
      write_next_valid <= 1'b0;
      announce_index   <= 12'd0;
    end else begin
      write_next_valid <= keep;
      if (keep) begin
        next_index     <= next_index + 12'd1;
        announce_index <= next_index;
      end
    end
  end

  assign write_next_bank = announce_index[1:0];

  // ==========================================================================
  // Write stage
  // ==========================================================================
  // write_data holds until the next write, so that the sample buffer can
  // forward it in the cycle after the write.
  wire data_clk;

  cse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (port_valid | write_next_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (keep)
      announce_data <= port_data;
    if (write_next_valid)
      write_data <= announce_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_index <= 12'd0;
    end else begin
      write_valid <= write_next_valid;
      if (write_next_valid)
        write_index <= announce_index;
    end
  end

  // ==========================================================================
  // Status for the quarter domain
  // ==========================================================================
  // Events between two quarter edges are counted here and applied at the
  // next quarter edge, so that the outputs change only at quarter edges.
  reg  [11:0] newest;
  reg  [2:0]  writes_pending;
  reg  [2:0]  drops_pending;
  wire [2:0]  writes_now;
  wire [2:0]  drops_now;
  wire [16:0] drop_sum;

  assign writes_now = writes_pending + {2'd0, write_valid};
  assign drops_now  = drops_pending + {2'd0, drop};
  assign drop_sum   = {1'b0, drop_count} + {14'd0, drops_now};

  always @(posedge clk) begin
    if (reset) begin
      newest         <= 12'hFFF;
      writes_pending <= 3'd0;
      drops_pending  <= 3'd0;
      newest_index   <= 12'hFFF;
      sample_count   <= 24'd0;
      drop_count     <= 16'd0;
      overrun        <= 1'b0;
    end else begin
      if (write_valid)
        newest <= write_index;
      if (quarter_phase) begin
        writes_pending <= 3'd0;
        drops_pending  <= 3'd0;
        newest_index   <= write_valid ? write_index : newest;
        sample_count   <= sample_count + {21'd0, writes_now};
        drop_count     <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
        if (drops_now != 3'd0)
          overrun <= 1'b1;
        else if (overrun_clear)
          overrun <= 1'b0;
      end else begin
        writes_pending <= writes_now;
        drops_pending  <= drops_now;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  reg [2:0] port_history;

  always @(posedge clk) begin
    if (reset)
      port_history <= 3'd0;
    else
      port_history <= {port_history[1:0], sample_valid};
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (sample_valid)
        assert (port_history == 3'd0);
    end
  end

endmodule
