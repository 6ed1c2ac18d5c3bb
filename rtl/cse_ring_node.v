// ============================================================================
// cse_ring_node.v : register ring node and crossing request side
// ============================================================================
module cse_ring_node (
  input  wire        clk,
  input  wire        reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [7:0]  ring_in_data,
  input  wire        ring_in_frame,
  output reg  [7:0]  ring_out_data,
  output reg         ring_out_frame,
  input  wire        engine_ready,
  input  wire        replica_locked,
  output reg         access_request,
  output reg         access_write,
  output reg         access_nop,
  output reg  [15:0] access_address,
  output reg  [63:0] access_write_data,
  input  wire        access_acknowledge,
  input  wire [63:0] access_read_data
);

  // ==========================================================================
  // Codes
  // ==========================================================================
  localparam [1:0] COMMAND_WRITE = 2'd0;
  localparam [1:0] COMMAND_READ  = 2'd1;
  localparam [1:0] COMMAND_POLL  = 2'd2;

  localparam [7:0] STATUS_ACCEPTED   = 8'h01;
  localparam [7:0] STATUS_DATA_VALID = 8'h02;
  localparam [7:0] STATUS_NOT_READY  = 8'h03;
  localparam [7:0] STATUS_PENDING    = 8'h04;
  localparam [7:0] STATUS_REFUSED    = 8'h05;
  localparam [7:0] STATUS_ERROR      = 8'h06;
  localparam [7:0] STATUS_NO_READ    = 8'h07;

  localparam [2:0] STATE_STARTUP     = 3'd0;
  localparam [2:0] STATE_NOP_REQUEST = 3'd2;
  localparam [2:0] STATE_NOP_RELEASE = 3'd3;
  localparam [2:0] STATE_IDLE        = 3'd4;
  localparam [2:0] STATE_LAUNCH      = 3'd5;
  localparam [2:0] STATE_REQUEST     = 3'd6;
  localparam [2:0] STATE_RELEASE     = 3'd7;

  localparam [1:0] READ_NONE     = 2'd0;
  localparam [1:0] READ_CROSSING = 2'd1;
  localparam [1:0] READ_READY    = 2'd2;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  wire engine_ready_synchronized;
  wire locked_synchronized;
  wire acknowledge_synchronized;

  cse_sync u_engine_ready_sync (
    .clk (clk),
    .d   (engine_ready),
    .q   (engine_ready_synchronized)
  );

  cse_sync u_locked_sync (
    .clk (clk),
    .d   (replica_locked),
    .q   (locked_synchronized)
  );

  cse_sync u_acknowledge_sync (
    .clk (clk),
    .d   (access_acknowledge),
    .q   (acknowledge_synchronized)
  );

  // ==========================================================================
  // Frame position
  // ==========================================================================
  reg        aligned;
  reg  [3:0] byte_count;
  reg        for_node;
  reg  [1:0] command;
  reg  [5:0] tag;
  reg  [15:0] address;
  wire       frame_byte;
  wire       node_byte;

  assign frame_byte = ring_in_frame & aligned;
  assign node_byte  = frame_byte & (byte_count != 4'd0) & for_node;

  always @(posedge clk) begin
    if (reset) begin
      aligned    <= ~ring_in_frame;
      byte_count <= 4'd0;
      for_node   <= 1'b0;
      command    <= 2'd0;
      tag        <= 6'd0;
      address    <= 16'd0;
    end else begin
      if (!ring_in_frame)
        aligned <= 1'b1;

      if (!frame_byte)
        byte_count <= 4'd0;
      else if (byte_count != 4'd13)
        byte_count <= byte_count + 4'd1;

      if (frame_byte && byte_count == 4'd0)
        for_node <= (ring_in_data == 8'd0);
      if (node_byte && byte_count == 4'd1) begin
        command <= ring_in_data[7:6];
        tag     <= ring_in_data[5:0];
      end
      if (node_byte && byte_count == 4'd2)
        address[15:8] <= ring_in_data;
      if (node_byte && byte_count == 4'd3)
        address[7:0] <= ring_in_data;
    end
  end

  // ==========================================================================
  // Node state
  // ==========================================================================
  reg  [2:0] state;
  reg  [1:0] read_state;
  reg  [5:0] read_tag;
  reg  [63:0] read_data;
  reg        poll_data;
  reg  [63:0] frame_data;
  wire       node_ready;
  wire       busy;

  assign node_ready = engine_ready_synchronized & state[2];
  assign busy       = (state != STATE_IDLE) | (read_state != READ_NONE);

  // ==========================================================================
  // Address decode
  // ==========================================================================
  wire mapped;
  wire read_only;
  wire replica;

  assign replica   = (address[15:8] == 8'h10);
  assign mapped    = ((address[15:4] == 12'h000) & (address[3:0] <= 4'hD))
                   | replica
                   | (address[15:9] == 7'b0010_000)
                   | (address[15:8] == 8'h30)
                   | (address[15:7] == 9'b0100_0000_0);
  assign read_only = ((address[15:4] == 12'h000)
                      & ((address[3:0] == 4'h0) | (address[3:0] == 4'h2) | (address[3:0] >= 4'hA)))
                   | (address[15:9] == 7'b0010_000);

  // ==========================================================================
  // Status of the frame
  // ==========================================================================
  reg  [7:0] poll_status_now;
  reg  [7:0] access_status_now;
  wire       is_write;

  assign is_write = (command == COMMAND_WRITE);

  // Whether a poll carries data is decided at byte 1, where the tag goes,
  // and its status at byte 12. Data that arrives in between waits for the
  // next poll.
  wire poll_data_now;

  assign poll_data_now = node_ready & (read_state == READ_READY);

  always @(*) begin
    if (poll_data)
      poll_status_now = STATUS_DATA_VALID;
    else if (!node_ready)
      poll_status_now = STATUS_NOT_READY;
    else if (read_state != READ_NONE)
      poll_status_now = STATUS_PENDING;
    else
      poll_status_now = STATUS_NO_READ;
  end

  always @(*) begin
    if (!node_ready)
      access_status_now = STATUS_NOT_READY;
    else if (command == 2'd3 || !mapped)
      access_status_now = STATUS_ERROR;
    else if (busy)
      access_status_now = STATUS_NOT_READY;
    else if (is_write && read_only)
      access_status_now = STATUS_REFUSED;
    else if (is_write && replica && locked_synchronized)
      access_status_now = STATUS_REFUSED;
    else
      access_status_now = STATUS_ACCEPTED;
  end

  wire status_byte;
  wire poll_frame;
  wire accept;
  wire collect;
  wire data_byte;

  assign status_byte = node_byte & (byte_count == 4'd12);
  assign poll_frame  = (command == COMMAND_POLL);
  assign accept      = status_byte & ~poll_frame & (access_status_now == STATUS_ACCEPTED);
  assign collect     = status_byte & poll_frame & poll_data;
  assign data_byte   = node_byte & (byte_count >= 4'd4) & (byte_count <= 4'd11);

  // ==========================================================================
  // Outgoing byte
  // ==========================================================================
  reg  [7:0] out_byte;
  wire [2:0] data_select;

  assign data_select = byte_count[2:0] - 3'd4;

  always @(*) begin
    out_byte = ring_in_data;
    if (frame_byte && byte_count == 4'd0)
      out_byte = ring_in_data - 8'd1;
    else if (node_byte && byte_count == 4'd1 && ring_in_data[7:6] == COMMAND_POLL && poll_data_now)
      out_byte = {ring_in_data[7:6], read_tag};
    else if (data_byte && poll_frame && poll_data)
      out_byte = read_data[8 * (7 - data_select) +: 8];
    else if (status_byte)
      out_byte = poll_frame ? poll_status_now : access_status_now;
  end

  always @(posedge clk) begin
    if (reset) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= out_byte;
      ring_out_frame <= frame_byte;
    end
  end

  // ==========================================================================
  // Holding registers
  // ==========================================================================
  // No reset: they keep their value across a ring reset. They are loaded
  // only at an accept, while no request is raised, so the quarter side
  // never copies a value that is changing.
  always @(posedge clk) begin
    if (reset)
      frame_data <= 64'd0;
    else if (data_byte && is_write)
      frame_data <= {frame_data[55:0], ring_in_data};
  end

  always @(posedge clk) begin
    if (accept) begin
      access_address    <= address;
      access_write      <= is_write;
      access_write_data <= frame_data;
      access_nop        <= 1'b0;
    end else if (state == STATE_STARTUP) begin
      access_nop <= 1'b1;
    end
    if (state == STATE_REQUEST && engine_ready_synchronized && acknowledge_synchronized
        && read_state == READ_CROSSING)
      read_data <= access_read_data;
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================
  always @(posedge clk) begin
    if (reset) begin
      state          <= STATE_STARTUP;
      read_state     <= READ_NONE;
      read_tag       <= 6'd0;
      poll_data      <= 1'b0;
      access_request <= 1'b0;
    end else begin
      if (node_byte && byte_count == 4'd1)
        poll_data <= (ring_in_data[7:6] == COMMAND_POLL) & poll_data_now;

      if (!engine_ready_synchronized) begin
        access_request <= 1'b0;
        read_state     <= READ_NONE;
        state          <= STATE_STARTUP;
      end else begin
        if (accept && command == COMMAND_READ) begin
          read_state <= READ_CROSSING;
          read_tag   <= tag;
        end
        if (collect)
          read_state <= READ_NONE;

        case (state)
          // The no-operation flag is set in this state, also during the
          // reset, so the request can rise at once.
          STATE_STARTUP: begin
            if (!acknowledge_synchronized) begin
              access_request <= 1'b1;
              state          <= STATE_NOP_REQUEST;
            end
          end

          STATE_NOP_REQUEST: begin
            if (acknowledge_synchronized) begin
              access_request <= 1'b0;
              state          <= STATE_NOP_RELEASE;
            end
          end

          STATE_NOP_RELEASE: begin
            if (!acknowledge_synchronized)
              state <= STATE_IDLE;
          end

          STATE_IDLE: begin
            if (accept)
              state <= STATE_LAUNCH;
          end

          STATE_LAUNCH: begin
            access_request <= 1'b1;
            state          <= STATE_REQUEST;
          end

          STATE_REQUEST: begin
            if (acknowledge_synchronized) begin
              access_request <= 1'b0;
              if (read_state == READ_CROSSING)
                read_state <= READ_READY;
              state <= STATE_RELEASE;
            end
          end

          default: begin
            if (!acknowledge_synchronized)
              state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

endmodule
