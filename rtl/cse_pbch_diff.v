// ============================================================================
// cse_pbch_diff.v : codeword difference of two frame numbers
// ============================================================================
module cse_pbch_diff (
  input  wire        clk,
  input  wire        reset,
  input  wire        start,
  input  wire [9:0]  frame_a,
  input  wire [9:0]  frame_b,
  input  wire        gold_bit,
  input  wire        gold_ready,
  output wire        gold_advance,
  output wire        busy,
  input  wire [5:0]  word,
  output reg  [7:0]  difference
);

  localparam [23:0] CRC_POLYNOMIAL = 24'hB2B117;

  localparam IDLE     = 2'd0;
  localparam SCRAMBLE = 2'd1;
  localparam CRC      = 2'd2;

  reg [1:0]  state;
  reg [31:0] payload;
  reg [23:0] crc;
  reg [1:0]  segment;
  reg [4:0]  position;
  reg [4:0]  crc_count;

  // --------------------------------------------------------------------------
  // Tables of 3GPP TS 38.212
  // --------------------------------------------------------------------------
  // Scrambled payload position j (0 to 28): every position but 0, 6 and 24.
  function [4:0] scrambled_position;
    input [4:0] j;
    begin
      if (j < 5'd5)
        scrambled_position = j + 5'd1;
      else if (j < 5'd22)
        scrambled_position = j + 5'd2;
      else
        scrambled_position = j + 5'd3;
    end
  endfunction

  // Information positions of N = 512, K = 56, in increasing order
  function [8:0] information_position;
    input integer k;
    begin
      case (k)
        0:  information_position = 9'd247;
        1:  information_position = 9'd253;
        2:  information_position = 9'd254;
        3:  information_position = 9'd255;
        4:  information_position = 9'd367;
        5:  information_position = 9'd375;
        6:  information_position = 9'd379;
        7:  information_position = 9'd381;
        8:  information_position = 9'd382;
        9:  information_position = 9'd383;
        10: information_position = 9'd415;
        11: information_position = 9'd431;
        12: information_position = 9'd439;
        13: information_position = 9'd441;
        14: information_position = 9'd443;
        15: information_position = 9'd444;
        16: information_position = 9'd445;
        17: information_position = 9'd446;
        18: information_position = 9'd447;
        19: information_position = 9'd463;
        20: information_position = 9'd469;
        21: information_position = 9'd470;
        22: information_position = 9'd471;
        23: information_position = 9'd473;
        24: information_position = 9'd474;
        25: information_position = 9'd475;
        26: information_position = 9'd476;
        27: information_position = 9'd477;
        28: information_position = 9'd478;
        29: information_position = 9'd479;
        30: information_position = 9'd483;
        31: information_position = 9'd485;
        32: information_position = 9'd486;
        33: information_position = 9'd487;
        34: information_position = 9'd489;
        35: information_position = 9'd490;
        36: information_position = 9'd491;
        37: information_position = 9'd492;
        38: information_position = 9'd493;
        39: information_position = 9'd494;
        40: information_position = 9'd495;
        41: information_position = 9'd497;
        42: information_position = 9'd498;
        43: information_position = 9'd499;
        44: information_position = 9'd500;
        45: information_position = 9'd501;
        46: information_position = 9'd502;
        47: information_position = 9'd503;
        default: information_position = 9'd504 + k[8:0] - 9'd48;
      endcase
    end
  endfunction

  // Input interleaver of K = 56
  function integer interleaver;
    input integer k;
    begin
      case (k)
        0:  interleaver = 0;
        1:  interleaver = 2;
        2:  interleaver = 3;
        3:  interleaver = 5;
        4:  interleaver = 7;
        5:  interleaver = 10;
        6:  interleaver = 11;
        7:  interleaver = 12;
        8:  interleaver = 14;
        9:  interleaver = 15;
        10: interleaver = 18;
        11: interleaver = 19;
        12: interleaver = 21;
        13: interleaver = 24;
        14: interleaver = 26;
        15: interleaver = 30;
        16: interleaver = 31;
        17: interleaver = 32;
        18: interleaver = 1;
        19: interleaver = 4;
        20: interleaver = 6;
        21: interleaver = 8;
        22: interleaver = 13;
        23: interleaver = 16;
        24: interleaver = 20;
        25: interleaver = 22;
        26: interleaver = 25;
        27: interleaver = 27;
        28: interleaver = 33;
        29: interleaver = 9;
        30: interleaver = 17;
        31: interleaver = 23;
        32: interleaver = 28;
        33: interleaver = 34;
        34: interleaver = 29;
        default: interleaver = k;
      endcase
    end
  endfunction

  // Sub-block interleaver pattern
  function [4:0] subblock;
    input [4:0] index;
    begin
      case (index)
        5'd3:    subblock = 5'd4;
        5'd4:    subblock = 5'd3;
        5'd9:    subblock = 5'd16;
        5'd10:   subblock = 5'd9;
        5'd11:   subblock = 5'd17;
        5'd12:   subblock = 5'd10;
        5'd13:   subblock = 5'd18;
        5'd14:   subblock = 5'd11;
        5'd15:   subblock = 5'd19;
        5'd16:   subblock = 5'd12;
        5'd17:   subblock = 5'd20;
        5'd18:   subblock = 5'd13;
        5'd19:   subblock = 5'd21;
        5'd20:   subblock = 5'd14;
        5'd21:   subblock = 5'd22;
        5'd22:   subblock = 5'd15;
        5'd23:   subblock = 5'd23;
        5'd27:   subblock = 5'd28;
        5'd28:   subblock = 5'd27;
        default: subblock = index;
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Frame-number bits of the payload difference
  // --------------------------------------------------------------------------
  wire [9:0]  frame_change;
  wire [31:0] frame_bits;

  assign frame_change = frame_a ^ frame_b;
  assign frame_bits   = ({31'd0, frame_change[9]} << 16)
                      | ({31'd0, frame_change[8]} << 23)
                      | ({31'd0, frame_change[7]} << 18)
                      | ({31'd0, frame_change[6]} << 17)
                      | ({31'd0, frame_change[5]} << 8)
                      | ({31'd0, frame_change[4]} << 30)
                      | ({31'd0, frame_change[3]} << 10)
                      | ({31'd0, frame_change[2]} << 6)
                      | ({31'd0, frame_change[1]} << 24)
                      | ({31'd0, frame_change[0]} << 7);

  // --------------------------------------------------------------------------
  // Scrambling segments, then the CRC
  // --------------------------------------------------------------------------
  wire in_segment;
  wire feedback;

  assign in_segment   = (segment == frame_a[2:1]) ^ (segment == frame_b[2:1]);
  assign gold_advance = (state == SCRAMBLE) && gold_ready;
  assign feedback     = payload[crc_count] ^ crc[23];

  always @(posedge clk) begin
    if (reset) begin
      state     <= IDLE;
      payload   <= 32'd0;
      crc       <= 24'd0;
      segment   <= 2'd0;
      position  <= 5'd0;
      crc_count <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= SCRAMBLE;
            payload   <= frame_bits;
            crc       <= 24'd0;
            segment   <= 2'd0;
            position  <= 5'd0;
            crc_count <= 5'd0;
          end
        end

        SCRAMBLE: begin
          if (gold_ready) begin
            if (in_segment && gold_bit)
              payload <= payload ^ (32'd1 << scrambled_position(position));
            if (position == 5'd28) begin
              position <= 5'd0;
              segment  <= segment + 2'd1;
              if (segment == 2'd3)
                state <= CRC;
            end else begin
              position <= position + 5'd1;
            end
          end
        end

        CRC: begin
          crc       <= {crc[22:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 24'd0);
          crc_count <= crc_count + 5'd1;
          if (crc_count == 5'd31)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE) || start;

  // --------------------------------------------------------------------------
  // Difference bits of one LLR word
  // --------------------------------------------------------------------------
  // Bit t of word w is codeword bit i = P(w[5:1]) 16 + 8 w[0] + t of the polar
  // transform, the xor of u_j over the information positions j that contain i.
  wire [55:0] coded;
  wire [5:0]  index_high;
  wire [55:0] selected;

  assign coded      = {crc[0], crc[1], crc[2], crc[3], crc[4], crc[5], crc[6], crc[7],
                       crc[8], crc[9], crc[10], crc[11], crc[12], crc[13], crc[14], crc[15],
                       crc[16], crc[17], crc[18], crc[19], crc[20], crc[21], crc[22], crc[23],
                       payload};
  assign index_high = {subblock(word[5:1]), word[0]};

  genvar k;
  generate
    for (k = 0; k < 56; k = k + 1) begin : g_info
      localparam [8:0] POSITION = information_position(k);
      localparam [5:0] HIGH     = POSITION[8:3];
      assign selected[k] = coded[interleaver(k)] && ((index_high & ~HIGH) == 6'd0);
    end
  endgenerate

  reg [7:0] difference_next;
  integer t;
  integer j;

  always @(*) begin
    for (t = 0; t < 8; t = t + 1) begin
      difference_next[t] = 1'b0;
      for (j = 0; j < 56; j = j + 1) begin
        if ((t & ~{23'd0, information_position(j)} & 7) == 0)
          difference_next[t] = difference_next[t] ^ selected[j];
      end
    end
  end

  always @(posedge clk) begin
    if (reset)
      difference <= 8'd0;
    else
      difference <= difference_next;
  end

endmodule
