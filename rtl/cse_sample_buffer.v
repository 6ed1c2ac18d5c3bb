// ============================================================================
// cse_sample_buffer.v : four sample banks, arbitration and symbol loads
// ============================================================================
module cse_sample_buffer (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        half_phase,

  // Ingress write
  input  wire        write_valid,
  input  wire [11:0] write_index,
  input  wire [63:0] write_data,

  // Array reads
  input  wire        a_read,
  input  wire [11:0] a_index,
  output wire [63:0] a_data,
  input  wire        b_read,
  input  wire [11:0] b_index,
  output wire [63:0] b_data,
  input  wire        e_read,
  input  wire [11:0] e_index,
  output wire [63:0] e_data,

  // Symbol loads
  input  wire        load_request,
  input  wire [11:0] load_first_index,
  output reg         load_valid,
  output reg  [63:0] load_data,
  output reg         load_overwritten
);

  localparam LOAD_AGE_LIMIT = 12'd1016;
  localparam LOAD_SAMPLES   = 9'd256;

  localparam LOAD_IDLE = 2'd0;
  localparam LOAD_SEND = 2'd1;
  localparam LOAD_SENT = 2'd2;
  localparam LOAD_OVER = 2'd3;

  // ==========================================================================
  // Newest written sample
  // ==========================================================================
  reg [11:0] written;

  always @(posedge clk) begin
    if (reset)
      written <= 12'hFFF;
    else if (write_valid)
      written <= write_index;
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================
  reg  [1:0]  load_state;
  reg  [11:0] load_index;
  reg  [8:0]  load_count;
  reg  [2:0]  fifo_count;
  reg         load_inflight;
  wire        load_want;

  assign load_want = (load_state == LOAD_SEND) & (load_count != LOAD_SAMPLES)
                   & ({1'b0, fifo_count} + {3'd0, load_inflight} < 4'd4);

  wire [3:0] bank_write;
  wire [3:0] bank_a;
  wire [3:0] bank_b;
  wire [3:0] bank_e;
  wire [3:0] bank_busy;
  wire [3:0] bank_load;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_request
      assign bank_write[bank] = write_valid & (write_index[1:0] == bank);
      assign bank_a[bank]     = a_read & (a_index[1:0] == bank);
      assign bank_b[bank]     = b_read & (b_index[1:0] == bank);
      assign bank_e[bank]     = e_read & (e_index[1:0] == bank);
      assign bank_busy[bank]  = bank_write[bank] | bank_a[bank] | bank_b[bank] | bank_e[bank];
      assign bank_load[bank]  = load_want & (load_index[1:0] == bank) & ~bank_busy[bank];
    end
  endgenerate

  // ==========================================================================
  // Banks
  // ==========================================================================
  // The array never sends a read to a bank that is being written, except
  // for the sample being written, which is forwarded below.
  wire [255:0] bank_data;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire [7:0] address;

      assign address = bank_write[bank] ? write_index[9:2]
                     : bank_a[bank]     ? a_index[9:2]
                     : bank_b[bank]     ? b_index[9:2]
                     : bank_e[bank]     ? e_index[9:2]
                     :                    load_index[9:2];

      cse_sram_256x64 u_bank (
        .clk        (clk),
        .enable     (bank_busy[bank] | bank_load[bank]),
        .write      (bank_write[bank]),
        .address    (address),
        .write_data (write_data),
        .read_data  (bank_data[64*bank +: 64])
      );
    end
  endgenerate

  // ==========================================================================
  // Read data
  // ==========================================================================
  reg  [1:0] a_bank;
  reg  [1:0] b_bank;
  reg  [1:0] e_bank;
  reg  [1:0] load_bank;
  reg        a_forward;
  reg        b_forward;

  always @(posedge clk) begin
    if (reset) begin
      a_bank        <= 2'd0;
      b_bank        <= 2'd0;
      e_bank        <= 2'd0;
      load_bank     <= 2'd0;
      a_forward     <= 1'b0;
      b_forward     <= 1'b0;
      load_inflight <= 1'b0;
    end else begin
      a_bank        <= a_index[1:0];
      b_bank        <= b_index[1:0];
      e_bank        <= e_index[1:0];
      load_bank     <= load_index[1:0];
      a_forward     <= a_read & write_valid & (a_index[1:0] == write_index[1:0]);
      b_forward     <= b_read & write_valid & (b_index[1:0] == write_index[1:0]);
      load_inflight <= |bank_load;
    end
  end

  // write_data is held by the ingress for the cycle after the write.
  assign a_data = a_forward ? write_data : bank_data[64*a_bank +: 64];
  assign b_data = b_forward ? write_data : bank_data[64*b_bank +: 64];
  assign e_data = bank_data[64*e_bank +: 64];

  // ==========================================================================
  // Load control
  // ==========================================================================
  wire [11:0] load_age;
  wire        load_ready;
  wire        load_lost;
  reg         presenting;
  reg  [8:0]  presented;
  wire        present;
  wire        fifo_push;

  assign load_age   = written - load_first_index;
  assign load_ready = ~load_age[11] & (load_age >= 12'd255);
  assign load_lost  = load_ready & (load_age > LOAD_AGE_LIMIT);
  assign present    = half_phase & presenting & (presented != LOAD_SAMPLES) & (load_state == LOAD_SEND);
  assign fifo_push  = load_inflight;

  always @(posedge clk) begin
    if (reset) begin
      load_state <= LOAD_IDLE;
      load_index <= 12'd0;
      load_count <= 9'd0;
      presenting <= 1'b0;
      presented  <= 9'd0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_request && load_ready) begin
            load_state <= load_lost ? LOAD_OVER : LOAD_SEND;
            load_index <= load_first_index;
            load_count <= 9'd0;
            presenting <= 1'b0;
            presented  <= 9'd0;
          end
        end
        LOAD_SEND: begin
          if (|bank_load) begin
            load_index <= load_index + 12'd1;
            load_count <= load_count + 9'd1;
          end
          if (fifo_count == 3'd4)
            presenting <= 1'b1;
          if (present)
            presented <= presented + 9'd1;
          if (half_phase && presented == LOAD_SAMPLES)
            load_state <= LOAD_SENT;
        end
        default: begin
          if (!load_request)
            load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Load buffer
  // ==========================================================================
  // Four entries on a gated clock. They carry SRAM data and take no reset.
  reg  [1:0]   fifo_write;
  reg  [1:0]   fifo_read;
  reg  [255:0] fifo_data;
  wire [63:0]  fifo_in;
  wire         load_clk;
  integer      entry;

  always @(posedge clk) begin
    if (reset) begin
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 3'd0;
    end else if (load_state != LOAD_SEND) begin
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push)
        fifo_write <= fifo_write + 2'd1;
      if (present)
        fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, present};
    end
  end

  cse_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_state == LOAD_SEND),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  assign fifo_in = bank_data[64*load_bank +: 64];

  // Each entry is written under a decoded enable, not through a variable
  // part-select on the left-hand side. A generic netlist writes such a
  // select as a part-select with a negative base, which the simulator takes
  // without its offset, and three entries of four then read zero.
  always @(posedge load_clk) begin
    for (entry = 0; entry < 4; entry = entry + 1) begin
      if (fifo_push && fifo_write == entry)
        fifo_data[64*entry +: 64] <= fifo_in;
    end
    if (present)
      load_data <= fifo_data[64*fifo_read +: 64];
  end

  // ==========================================================================
  // Load outputs
  // ==========================================================================
  always @(posedge clk) begin
    if (reset) begin
      load_valid       <= 1'b0;
      load_overwritten <= 1'b0;
    end else if (half_phase) begin
      load_valid       <= present;
      load_overwritten <= (load_state == LOAD_OVER);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The overwrite limit relies on the first sample being presented within
  // 24 cycles of the decision, two of which may pass waiting for a half edge.
  reg [4:0] fill_cycles;

  always @(posedge clk) begin
    if (reset || load_state != LOAD_SEND || presenting)
      fill_cycles <= 5'd0;
    else
      fill_cycles <= fill_cycles + 5'd1;
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (load_state == LOAD_SEND && !presenting)
        assert (fill_cycles < 5'd22);
      if (a_read && b_read)
        assert (a_index[1:0] != b_index[1:0]);
      if (a_read && e_read)
        assert (a_index[1:0] != e_index[1:0]);
      if (b_read && e_read)
        assert (b_index[1:0] != e_index[1:0]);
      if (write_valid && a_read && a_index[1:0] == write_index[1:0])
        assert (a_index == write_index);
      if (write_valid && b_read && b_index[1:0] == write_index[1:0])
        assert (b_index == write_index);
      if (write_valid && e_read)
        assert (e_index[1:0] != write_index[1:0]);
      if (present)
        assert (fifo_count != 3'd0);
    end
  end

endmodule
