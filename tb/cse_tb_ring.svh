// ============================================================================
// cse_tb_ring.svh : register ring host
// ============================================================================

  // ==========================================================================
  // Frames and names
  // ==========================================================================
  // Frame, byte 0 in the top bits
  localparam logic [1:0] COMMAND_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_READ  = 2'd1;
  localparam logic [1:0] COMMAND_POLL  = 2'd2;
  localparam logic [1:0] COMMAND_OTHER = 2'd3;

  localparam logic [7:0] STATUS_ACCEPTED   = 8'h01;
  localparam logic [7:0] STATUS_DATA_VALID = 8'h02;
  localparam logic [7:0] STATUS_NOT_READY  = 8'h03;
  localparam logic [7:0] STATUS_PENDING    = 8'h04;
  localparam logic [7:0] STATUS_REFUSED    = 8'h05;
  localparam logic [7:0] STATUS_ERROR      = 8'h06;
  localparam logic [7:0] STATUS_NO_READ    = 8'h07;
  localparam logic [7:0] STATUS_LOST       = 8'hFF;

  localparam logic [15:0] REG_IDENTITY        = 16'h0000;
  localparam logic [15:0] REG_CONTROL         = 16'h0001;
  localparam logic [15:0] REG_STATUS          = 16'h0002;
  localparam logic [15:0] REG_THRESHOLD       = 16'h0003;
  localparam logic [15:0] REG_HYPOTHESIS_MASK = 16'h0004;
  localparam logic [15:0] REG_BURST_PERIOD    = 16'h0005;
  localparam logic [15:0] REG_SEARCH_WINDOW   = 16'h0006;
  localparam logic [15:0] REG_COMBINE_PERIOD  = 16'h0007;
  localparam logic [15:0] REG_PEAK_HOLD       = 16'h0008;
  localparam logic [15:0] REG_FRAME_PHASE     = 16'h0009;
  localparam logic [15:0] REG_DROP_COUNT      = 16'h000A;
  localparam logic [15:0] REG_SAMPLE_COUNT    = 16'h000B;
  localparam logic [15:0] REG_ADMIT_COUNT     = 16'h000C;
  localparam logic [15:0] REG_BURST_COUNT     = 16'h000D;

  localparam logic [15:0] WINDOW_REPLICA      = 16'h1000;
  localparam logic [15:0] WINDOW_CANDIDATE    = 16'h2000;
  localparam logic [15:0] WINDOW_MEASUREMENT  = 16'h3000;
  localparam logic [15:0] WINDOW_CELL_LIST    = 16'h4000;

  localparam logic [63:0] IDENTITY_VALUE      = 64'h0C5E0001;

  typedef logic [103:0] frame_t;

  function automatic frame_t make_frame(input logic [7:0] hop, input logic [1:0] command, input logic [5:0] tag,
                                        input logic [15:0] address, input logic [63:0] data);
    return {hop, command, tag, address, data, 8'h00};
  endfunction

  function automatic logic [63:0] frame_data(input frame_t frame);
    return frame[71:8];
  endfunction

  function automatic string status_name(input logic [7:0] status);
    case (status)
      STATUS_ACCEPTED:   return "accepted";
      STATUS_DATA_VALID: return "data valid";
      STATUS_NOT_READY:  return "not ready";
      STATUS_PENDING:    return "pending";
      STATUS_REFUSED:    return "refused";
      STATUS_ERROR:      return "error";
      STATUS_NO_READ:    return "no read";
      STATUS_LOST:       return "frame lost";
      default:           return $sformatf("status 0x%02h", status);
    endcase
  endfunction

  // ==========================================================================
  // Receiver
  // ==========================================================================
  frame_t ring_received[$];
  int     ring_received_length[$];
  longint ring_received_start[$];
  bit     ring_receiving;
  int     ring_receive_count;
  frame_t ring_receive_buffer;
  longint ring_receive_start;
  int     ring_frames_sent;
  int     ring_frames_received;
  int     ring_gap;
  int     ring_tag;
  int     ring_retry_limit;
  longint ring_latency;
  int     core_reset_at_byte;
  int     ring_reset_at_byte;

  initial begin
    ring_in_data         = 8'd0;
    ring_in_frame        = 1'b0;
    ring_receiving       = 1'b0;
    ring_receive_count   = 0;
    ring_receive_buffer  = '0;
    ring_receive_start   = 0;
    ring_frames_sent     = 0;
    ring_frames_received = 0;
    ring_gap             = 1;
    ring_tag             = 1;
    ring_retry_limit     = 400;
    ring_latency         = -1;
    core_reset_at_byte   = -1;
    ring_reset_at_byte   = -1;
  end

  always @(negedge ring_host_clock) begin
    // In test mode the reset acts in the next cycle, with no synchronizer.
    if (ring_checks_on && !rst_ring_n && ring_cycle > ring_reset_fall_cycle + (test_mode ? 0 : 2))
      check(ring_out_frame !== 1'b1, "ring_out_frame high during ring reset");
    if (ring_checks_on && rst_ring_n && ring_out_frame === 1'b1) begin
      if (!ring_receiving) begin
        ring_receiving      = 1'b1;
        ring_receive_count  = 0;
        ring_receive_start  = ring_cycle;
        ring_receive_buffer = '0;
      end
      if (ring_receive_count < 13)
        ring_receive_buffer[103 - 8 * ring_receive_count -: 8] = ring_out_data;
      ring_receive_count = ring_receive_count + 1;
    end else if (ring_receiving) begin
      ring_receiving = 1'b0;
      ring_received.push_back(ring_receive_buffer);
      ring_received_length.push_back(ring_receive_count);
      ring_received_start.push_back(ring_receive_start);
      ring_frames_received = ring_frames_received + 1;
      check(ring_frames_received <= ring_frames_sent, "the ring node started a frame of its own");
    end
  end

  // ==========================================================================
  // Sending
  // ==========================================================================
  longint ring_sent_start[$];

  // Frames lost at a ring reset
  task automatic ring_forget();
    ring_received.delete();
    ring_received_length.delete();
    ring_received_start.delete();
    ring_sent_start.delete();
    ring_frames_sent     = 0;
    ring_frames_received = 0;
    ring_receiving       = 1'b0;
  endtask

  // Rules of the frame table
  function automatic void ring_check_answer(input frame_t sent, input frame_t answer, input int length);
    logic [7:0] status;
    check(length == 13, $sformatf("ring frame came back with %0d bytes", length));
    check(answer[103:96] == sent[103:96] - 8'd1,
          $sformatf("hop count 0x%02h left as 0x%02h", sent[103:96], answer[103:96]));
    if (sent[103:96] != 8'd0) begin
      check(answer[95:0] == sent[95:0],
            $sformatf("frame for another node changed: sent %h, left %h", sent, answer));
      return;
    end
    status = answer[7:0];
    check(answer[95:94] == sent[95:94], "command bits of a frame changed by the node");
    check(answer[87:72] == sent[87:72], "address bytes of a frame changed by the node");
    case (sent[95:94])
      COMMAND_WRITE, COMMAND_READ: begin
        check(answer[93:88] == sent[93:88], "tag of a write or read changed by the node");
        check(status == STATUS_ACCEPTED || status == STATUS_NOT_READY || status == STATUS_REFUSED ||
              status == STATUS_ERROR,
              $sformatf("write or read answered %s", status_name(status)));
      end
      COMMAND_POLL: begin
        check(status == STATUS_DATA_VALID || status == STATUS_NOT_READY || status == STATUS_PENDING ||
              status == STATUS_NO_READ,
              $sformatf("poll answered %s", status_name(status)));
      end
      default: check(status == STATUS_ERROR, $sformatf("unknown command answered %s", status_name(status)));
    endcase
  endfunction

  function automatic logic [5:0] next_tag();
    ring_tag = (ring_tag + 1) % 64;
    return 6'(ring_tag);
  endfunction

  // ==========================================================================
  // Host process
  // ==========================================================================
  // All ring traffic runs in this one process. The tasks below only post a
  // request to it and wait, because a simulator may copy a task's body into
  // every place that calls it.
  localparam int HOST_SEND     = 1;
  localparam int HOST_SEND_NOW = 2;
  localparam int HOST_COLLECT  = 3;
  localparam int HOST_EXCHANGE = 4;
  localparam int HOST_WRITE    = 5;
  localparam int HOST_READ     = 6;
  localparam int HOST_POLL     = 7;

  bit          host_go;
  int          host_operation;
  frame_t      host_frame;
  frame_t      host_answer;
  int          host_length;
  logic [15:0] host_address;
  logic [63:0] host_data;
  logic [7:0]  host_status;
  logic [5:0]  host_tag;

  task automatic host_call(input int operation);
    host_operation = operation;
    host_go        = 1'b1;
    wait (host_go == 1'b0);
  endtask

  // Frame drive, with reset hooks
  task automatic host_drive(input frame_t frame, input bit now);
    int index;
    for (index = 0; index < 13; index++) begin
      if (index > 0 || !now)
        @(negedge ring_host_clock);
      if (index == 0) begin
        ring_sent_start.push_back(ring_cycle);
        ring_frames_sent = ring_frames_sent + 1;
      end
      if (core_reset_at_byte == index) begin
        core_reset_now();
        core_reset_at_byte = -1;
      end
      if (ring_reset_at_byte == index) begin
        rst_ring_n            = 1'b0;
        ring_reset_fall_cycle = ring_cycle;
        ring_reset_at_byte    = -1;
      end
      ring_in_frame = 1'b1;
      ring_in_data  = frame[103 - 8 * index -: 8];
    end
    repeat (ring_gap) begin
      @(negedge ring_host_clock);
      ring_in_frame = 1'b0;
      ring_in_data  = 8'd0;
    end
  endtask

  // Answer to the oldest frame
  task automatic host_collect(output frame_t answer, output int length);
    int waited;
    waited = 0;
    while (ring_received.size() == 0 && waited < 40) begin
      @(negedge ring_host_clock);
      waited = waited + 1;
    end
    if (ring_received.size() == 0) begin
      answer = '0;
      length = 0;
      if (ring_sent_start.size() > 0)
        void'(ring_sent_start.pop_front());
      ring_frames_sent = ring_frames_received;
      return;
    end
    answer = ring_received.pop_front();
    length = ring_received_length.pop_front();
    if (ring_sent_start.size() > 0) begin
      longint latency;
      latency = ring_received_start.pop_front() - ring_sent_start.pop_front();
      if (ring_latency < 0)
        ring_latency = latency;
      check(latency == ring_latency,
            $sformatf("ring forwarding latency %0d cycles, earlier %0d", latency, ring_latency));
    end else begin
      void'(ring_received_start.pop_front());
    end
  endtask

  task automatic host_exchange(input frame_t frame, output frame_t answer, output logic [7:0] status);
    int length;
    host_drive(frame, 1'b0);
    host_collect(answer, length);
    if (length == 0) begin
      status = STATUS_LOST;
      return;
    end
    ring_check_answer(frame, answer, length);
    status = (frame[103:96] == 8'd0) ? answer[7:0] : 8'h00;
  endtask

  // Polls, with foreign frames between
  task automatic host_poll(input logic [5:0] tag, input logic [15:0] address, output logic [63:0] data,
                           output logic [7:0] status);
    frame_t answer;
    frame_t foreign;
    logic [7:0] foreign_status;
    int tries;
    tries = 0;
    data  = 64'd0;
    do begin
      if ($urandom_range(7) == 0) begin
        foreign = {8'($urandom_range(255, 1)), 32'($urandom()), 32'($urandom()), 32'($urandom())};
        host_exchange(foreign, answer, foreign_status);
        check(foreign_status != STATUS_LOST, "frame for another node lost");
      end
      host_exchange(make_frame(8'd0, COMMAND_POLL, 6'd0, 16'd0, 64'd0), answer, status);
      tries = tries + 1;
    end while ((status == STATUS_PENDING || status == STATUS_NOT_READY || status == STATUS_LOST) &&
               tries < ring_retry_limit);
    if (status != STATUS_DATA_VALID) begin
      check(1'b0, $sformatf("poll for the read of 0x%04h answered %s", address, status_name(status)));
      return;
    end
    check(answer[93:88] == tag, $sformatf("poll returned tag %0d for the read with tag %0d", answer[93:88], tag));
    data = frame_data(answer);
  endtask

  // Write or read with retries
  task automatic host_access(input logic [1:0] command, input logic [15:0] address, input logic [63:0] data_in,
                             output logic [63:0] data, output logic [7:0] status);
    frame_t answer;
    logic [5:0] tag;
    int tries;
    tries = 0;
    data  = 64'd0;
    tag   = next_tag();
    do begin
      host_exchange(make_frame(8'd0, command, tag, address, data_in), answer, status);
      tries = tries + 1;
    end while ((status == STATUS_NOT_READY || status == STATUS_LOST) && tries < ring_retry_limit);
    if (status == STATUS_NOT_READY || status == STATUS_LOST)
      abort_run($sformatf("ring %s of 0x%04h still %s after %0d tries", command == COMMAND_READ ? "read" : "write",
                          address, status_name(status), tries));
    if (command == COMMAND_READ && status == STATUS_ACCEPTED) begin
      host_poll(tag, address, data, status);
      if (status == STATUS_DATA_VALID)
        status = STATUS_ACCEPTED;
    end
  endtask

  initial begin
    host_go        = 1'b0;
    host_operation = 0;
    host_frame     = '0;
    host_answer    = '0;
    host_length    = 0;
    host_address   = 16'd0;
    host_data      = 64'd0;
    host_status    = 8'd0;
    host_tag       = 6'd0;
    forever begin
      wait (host_go == 1'b1);
      case (host_operation)
        HOST_SEND:     host_drive(host_frame, 1'b0);
        HOST_SEND_NOW: host_drive(host_frame, 1'b1);
        HOST_COLLECT:  host_collect(host_answer, host_length);
        HOST_EXCHANGE: host_exchange(host_frame, host_answer, host_status);
        HOST_WRITE:    host_access(COMMAND_WRITE, host_address, host_data, host_answer[71:8], host_status);
        HOST_READ:     host_access(COMMAND_READ, host_address, 64'd0, host_data, host_status);
        HOST_POLL:     host_poll(host_tag, 16'd0, host_data, host_status);
        default: ;
      endcase
      host_go = 1'b0;
    end
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================
  task automatic ring_send(input frame_t frame);
    host_frame = frame;
    host_call(HOST_SEND);
  endtask

  task automatic ring_send_now(input frame_t frame);
    host_frame = frame;
    host_call(HOST_SEND_NOW);
  endtask

  task automatic ring_collect(output frame_t answer, output int length);
    host_call(HOST_COLLECT);
    answer = host_answer;
    length = host_length;
  endtask

  task automatic ring_exchange(input frame_t frame, output frame_t answer, output logic [7:0] status);
    host_frame = frame;
    host_call(HOST_EXCHANGE);
    answer = host_answer;
    status = host_status;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [63:0] data, output logic [7:0] status);
    host_address = address;
    host_data    = data;
    host_call(HOST_WRITE);
    status = host_status;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [63:0] data, output logic [7:0] status);
    host_address = address;
    host_call(HOST_READ);
    data   = host_data;
    status = host_status;
  endtask

  task automatic collect_poll(input logic [5:0] tag, output logic [63:0] data);
    host_tag = tag;
    host_call(HOST_POLL);
    data = host_data;
    check(host_status == STATUS_DATA_VALID, $sformatf("poll answered %s", status_name(host_status)));
  endtask

  // Accesses that must be accepted
  task automatic write_register(input logic [15:0] address, input logic [63:0] data);
    ring_write(address, data, host_status);
    check(host_status == STATUS_ACCEPTED,
          $sformatf("write of 0x%h to 0x%04h answered %s", data, address, status_name(host_status)));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [63:0] data);
    ring_read(address, data, host_status);
    check(host_status == STATUS_ACCEPTED,
          $sformatf("read of 0x%04h answered %s", address, status_name(host_status)));
  endtask

  // Engine readiness
  task automatic wait_engine_ready();
    logic [63:0] value;
    read_register(REG_STATUS, value);
    check(value[0] == 1'b1, $sformatf("STATUS 0x%h read with engine_ready low", value));
    quiet_until_cycle = core_cycle;
  endtask
