// ============================================================================
// cse_sss.v : channel store and coherent secondary sequence search
// ============================================================================
module cse_sss (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        quarter_phase,

  // Admission
  input  wire        admit_valid,
  input  wire [3:0]  admit_hypothesis,

  // Sequencing
  input  wire        sss_start,
  input  wire [1:0]  symbol_number,
  output reg         sss_symbol_done,
  output reg         sss_done,

  // Transform bins
  output reg         sss_bin_read,
  output reg  [7:0]  sss_bin_index,
  input  wire [63:0] bin_data,

  // Channel store
  output reg         store_read,
  output reg         store_write,
  output reg  [5:0]  store_address,
  output reg  [63:0] store_write_data,
  input  wire [63:0] store_read_data,

  // Result (quarter domain)
  output reg         cell_valid,
  output reg  [9:0]  cell_id,
  output reg  [15:0] cell_metric
);

  // ==========================================================================
  // States
  // ==========================================================================
  localparam [3:0] IDLE    = 4'd0;
  localparam [3:0] MAGNITUDE = 4'd1;
  localparam [3:0] CHANNEL = 4'd2;
  localparam [3:0] COMBINE = 4'd3;
  localparam [3:0] PRIME   = 4'd4;
  localparam [3:0] SEARCH  = 4'd5;
  localparam [3:0] COMPARE = 4'd6;
  localparam [3:0] RESULT  = 4'd7;
  localparam [3:0] CLEAR   = 4'd8;

  reg [3:0] state;
  reg       second_symbol;

  // ==========================================================================
  // Functions
  // ==========================================================================
  function [15:0] ones_magnitude;
    input [15:0] value;
    begin
      ones_magnitude = value ^ {16{value[15]}};
    end
  endfunction

  function [3:0] magnitude_shift;
    input [15:0] mask;
    integer i;
    reg   [4:0] length;
    begin
      length = 5'd0;
      for (i = 0; i < 16; i = i + 1)
        if (mask[i])
          length = i[4:0] + 5'd1;
      length          = (length > 5'd7) ? length - 5'd7 : 5'd0;
      magnitude_shift = length[3:0];
    end
  endfunction

  // clamp((value + rounding) >> shift, -127, 127), shifted first and rounded
  // after, (v + 2^(s-1)) >> s = ((2v >> s) + 1) >> 1, so that no carry runs
  // through the full width ahead of the shifter
  function [7:0] quantize;
    input [15:0] value;
    input [3:0]  shift;
    reg   signed [16:0] halves;
    reg   signed [9:0]  rounded;
    begin
      halves  = $signed({value, 1'b0}) >>> shift;
      rounded = {halves[8], halves[8:0]} + 10'sd1;
      if (halves[16:8] != {9{halves[16]}})
        quantize = halves[16] ? -8'd127 : 8'd127;
      else if (rounded > 10'sd255)
        quantize = 8'd127;
      else if (rounded < -10'sd254)
        quantize = -8'd127;
      else
        quantize = rounded[8:1];
    end
  endfunction

  // Start windows of the sequence registers, bit k = element start + k
  function [6:0] pss_start;
    input [1:0] nid2;
    begin
      case (nid2)
        2'd0:    pss_start = 7'h76;
        2'd1:    pss_start = 7'h18;
        default: pss_start = 7'h3F;
      endcase
    end
  endfunction

  // m0 = 15 group + 5 N_ID2
  function [6:0] x0_start;
    input [1:0] group;
    input [1:0] nid2;
    begin
      case ({group, nid2})
        4'b00_00: x0_start = 7'h01;
        4'b00_01: x0_start = 7'h24;
        4'b00_10: x0_start = 7'h59;
        4'b01_00: x0_start = 7'h72;
        4'b01_01: x0_start = 7'h77;
        4'b01_10: x0_start = 7'h43;
        4'b10_00: x0_start = 7'h7E;
        4'b10_01: x0_start = 7'h47;
        default:  x0_start = 7'h6E;
      endcase
    end
  endfunction

  // m1 = 8 row
  function [7:0] x1_start;
    input [3:0] row;
    begin
      case (row)
        4'd0:    x1_start = 8'h81;
        4'd1:    x1_start = 8'h60;
        4'd2:    x1_start = 8'h28;
        4'd3:    x1_start = 8'h9E;
        4'd4:    x1_start = 8'h68;
        4'd5:    x1_start = 8'hAE;
        4'd6:    x1_start = 8'h7C;
        4'd7:    x1_start = 8'hE1;
        4'd8:    x1_start = 8'h48;
        4'd9:    x1_start = 8'hB6;
        4'd10:   x1_start = 8'hF6;
        4'd11:   x1_start = 8'hC6;
        4'd12:   x1_start = 8'hD2;
        default: x1_start = 8'h9D;
      endcase
    end
  endfunction

  // ==========================================================================
  // Admission
  // ==========================================================================
  reg [1:0] nid2;

  always @(posedge clk) begin
    if (reset)
      nid2 <= 2'd0;
    else if (admit_valid && quarter_phase)
      nid2 <= (admit_hypothesis >= 4'd10) ? 2'd2 : (admit_hypothesis >= 4'd5) ? 2'd1 : 2'd0;
  end

  // ==========================================================================
  // Bin reads and their responses
  // ==========================================================================
  // A read whose request register rises at edge e returns at edge e + 3.
  reg  [7:0]  request_count;
  reg  [6:0]  request_element;
  reg  [1:0]  pipe_valid;
  reg  [6:0]  pipe_element_first;
  reg  [6:0]  pipe_element_second;

  wire        pass_read;
  wire        response_valid;
  wire [6:0]  response_element;
  wire        response_last;

  assign pass_read        = (state == MAGNITUDE) || (state == CHANNEL) || (state == COMBINE);
  assign response_valid   = pipe_valid[1];
  assign response_element = pipe_element_second;
  assign response_last    = response_valid && (response_element == 7'd126);

  // ==========================================================================
  // Quantization of the responses
  // ==========================================================================
  reg  [15:0] magnitude_mask;
  reg  [3:0]  shift;

  wire [15:0] bin_mask;

  assign bin_mask = ones_magnitude(bin_data[15:0]) | ones_magnitude(bin_data[31:16])
                  | ones_magnitude(bin_data[47:32]) | ones_magnitude(bin_data[63:48]);

  wire [31:0] quantized;

  assign quantized = {quantize(bin_data[63:48], shift), quantize(bin_data[47:32], shift),
                      quantize(bin_data[31:16], shift), quantize(bin_data[15:0], shift)};

  // Channel estimate: the quantized bin turned by the primary sequence
  reg  [6:0]  pss_window;
  wire [31:0] estimate;

  assign estimate = pss_window[0] ? {-quantized[31:24], -quantized[23:16], -quantized[15:8], -quantized[7:0]}
                                  : quantized;

  reg  [31:0] estimate_low;

  // ==========================================================================
  // Coherent combining
  // ==========================================================================
  reg  [31:0] data_quantized;
  reg  [31:0] channel_upper;
  reg  [31:0] channel_entries;
  reg         combine_valid;
  reg  [6:0]  combine_element;


  function signed [17:0] product;
    input [7:0] first;
    input [7:0] second;
    begin
      product = $signed(first) * $signed(second);
    end
  endfunction

  wire signed [17:0] combined;
  wire signed [17:0] combined_rounded;
  wire signed [10:0] combined_shifted;
  wire        [7:0]  kept_value;

  assign combined         = product(channel_entries[7:0],   data_quantized[7:0])
                          + product(channel_entries[15:8],  data_quantized[15:8])
                          + product(channel_entries[23:16], data_quantized[23:16])
                          + product(channel_entries[31:24], data_quantized[31:24]);
  assign combined_rounded = combined + 18'sd64;
  assign combined_shifted = combined_rounded[17:7];
  assign kept_value       = (combined_shifted > 11'sd127)  ?  8'd127
                          : (combined_shifted < -11'sd127) ? -8'd127
                          :                                  combined_shifted[7:0];

  // Kept values, element 0 at the head. The register shifts once for every
  // new value and turns once in every search pass.
  reg            kept_enable;
  wire           kept_clk;
  reg  [1015:0]  kept;

  cse_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (kept_enable),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always @(posedge kept_clk) begin
    if (reset)
      kept <= 1016'd0;
    else
      kept <= {(state == COMBINE) ? kept_value : kept[7:0], kept[1015:8]};
  end

  // ==========================================================================
  // Search datapath
  // ==========================================================================
  reg  search_enable;
  wire search_clk;

  cse_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  reg  [6:0]  step;
  reg  [2:0]  compare_index;
  reg  [3:0]  row;
  reg  [1:0]  group;
  reg  [1:0]  prime_count;

  reg  [6:0]  x0_window;
  reg  [7:0]  x1_window;

  wire signed [15:0] head;

  assign head = {{8{kept[7]}}, kept[7:0]};

  // Row and group of the next pass
  wire [3:0] next_row;
  wire [1:0] next_group;

  assign next_row   = (row == 4'd13) ? 4'd0 : row + 4'd1;
  assign next_group = (row == 4'd13) ? group + 2'd1 : group;

  wire last_pass;
  wire pass_start;

  assign last_pass  = (group == 2'd2) && (row == 4'd13);
  assign pass_start = ((state == PRIME) && prime_count[0])
                   || ((state == COMPARE) && (compare_index == 3'd7));

  always @(posedge search_clk) begin
    if (reset) begin
      x0_window <= 7'd0;
      x1_window <= 8'd0;
    end else if (state == PRIME) begin
      x0_window <= x0_start(2'd0, nid2);
      x1_window <= x1_start(4'd0);
    end else if (pass_start) begin
      x0_window <= x0_start(next_group, nid2);
      x1_window <= x1_start(next_row);
    end else if (state == SEARCH) begin
      x0_window <= {x0_window[4] ^ x0_window[0], x0_window[6:1]};
      x1_window <= {x1_window[2] ^ x1_window[1], x1_window[7:1]};
    end
  end

  // One accumulator for each of the eight N_ID1 of a pass
  wire [127:0] accumulators;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : lane
      reg signed [15:0] accumulator;

      always @(posedge search_clk) begin
        if (reset || pass_start)
          accumulator <= 16'd0;
        else if (state == SEARCH)
          accumulator <= (x0_window[0] ^ x1_window[k]) ? accumulator - head : accumulator + head;
      end

      assign accumulators[16*k +: 16] = accumulator;
    end
  endgenerate

  // ==========================================================================
  // Best sequence
  // ==========================================================================
  reg  signed [15:0] best;
  reg         [8:0]  best_nid1;

  wire        [8:0]  nid1_base;
  wire signed [15:0] compared;

  assign nid1_base = {group, 7'd0} - {2'd0, group, 4'd0} + {2'd0, row, 3'd0};
  assign compared  = accumulators[16*compare_index +: 16];

  // ==========================================================================
  // Control
  // ==========================================================================
  always @(posedge clk) begin
    if (reset) begin
      state            <= IDLE;
      second_symbol    <= 1'b0;
      request_count    <= 8'd0;
      request_element  <= 7'd0;
      sss_bin_read     <= 1'b0;
      sss_bin_index    <= 8'd0;
      pipe_valid       <= 2'd0;
      pipe_element_first  <= 7'd0;
      pipe_element_second <= 7'd0;
      magnitude_mask   <= 16'd0;
      shift            <= 4'd0;
      pss_window       <= 7'd0;
      estimate_low     <= 32'd0;
      data_quantized   <= 32'd0;
      channel_upper    <= 32'd0;
      channel_entries  <= 32'd0;
      combine_valid    <= 1'b0;
      combine_element  <= 7'd0;
      kept_enable      <= 1'b1;
      store_read       <= 1'b0;
      store_write      <= 1'b0;
      store_address    <= 6'd0;
      store_write_data <= 64'd0;
      step             <= 7'd0;
      compare_index    <= 3'd0;
      row              <= 4'd0;
      group            <= 2'd0;
      prime_count      <= 2'd0;
      best             <= 16'sh8000;
      best_nid1        <= 9'd0;
      search_enable    <= 1'b1;
      sss_symbol_done  <= 1'b0;
      sss_done         <= 1'b0;
      cell_valid       <= 1'b0;
      cell_id          <= 10'd0;
      cell_metric      <= 16'd0;
    end else begin
      sss_symbol_done <= 1'b0;
      sss_done        <= 1'b0;
      store_read      <= 1'b0;
      store_write     <= 1'b0;

      // Bin requests, one per half cycle for elements 0 to 126
      if (pass_read && request_count < 8'd127) begin
        sss_bin_read    <= 1'b1;
        sss_bin_index   <= {1'b0, request_count[6:0]} + 8'd192;
        request_element <= request_count[6:0];
        request_count   <= request_count + 8'd1;
      end else begin
        sss_bin_read <= 1'b0;
      end

      pipe_valid          <= {pipe_valid[0], sss_bin_read};
      pipe_element_first  <= request_element;
      pipe_element_second <= pipe_element_first;

      // Store word of an element pair, read so that it arrives with the bin
      if (state == COMBINE && sss_bin_read && !request_element[0]) begin
        store_read    <= 1'b1;
        store_address <= request_element[6:1];
      end

      case (state)
        IDLE: begin
          if (sss_start) begin
            second_symbol  <= (symbol_number == 2'd2);
            magnitude_mask <= 16'd0;
            request_count  <= 8'd0;
            state          <= MAGNITUDE;
          end
        end

        MAGNITUDE: begin
          if (response_valid)
            magnitude_mask <= magnitude_mask | bin_mask;
          if (response_last) begin
            request_count <= 8'd0;
            pss_window    <= pss_start(nid2);
            state         <= second_symbol ? COMBINE : CHANNEL;
          end
          shift <= magnitude_shift(magnitude_mask | bin_mask);
        end

        CHANNEL: begin
          if (response_valid) begin
            pss_window <= {pss_window[4] ^ pss_window[0], pss_window[6:1]};
            if (!response_element[0])
              estimate_low <= estimate;
            if (response_element[0] || response_last) begin
              store_write      <= 1'b1;
              store_address    <= response_element[6:1];
              store_write_data <= {response_element[0] ? estimate : 32'd0,
                                   response_element[0] ? estimate_low : estimate};
            end
          end
          if (response_last) begin
            sss_symbol_done <= 1'b1;
            state           <= IDLE;
          end
        end

        COMBINE: begin
          combine_valid   <= response_valid;
          combine_element <= response_element;
          // The entries of an element are selected as they are registered,
          // so that no select sits in front of the four multipliers.
          if (response_valid) begin
            data_quantized <= quantized;
            if (!response_element[0]) begin
              channel_upper   <= store_read_data[63:32];
              channel_entries <= store_read_data[31:0];
            end else begin
              channel_entries <= channel_upper;
            end
          end

          if (combine_valid && combine_element == 7'd126) begin
            sss_symbol_done <= 1'b1;
            row             <= 4'd0;
            group           <= 2'd0;
            prime_count     <= 2'd0;
            best            <= 16'sh8000;
            best_nid1       <= 9'd0;
            state           <= PRIME;
          end
        end

        PRIME: begin
          prime_count <= prime_count + 2'd1;
          if (prime_count[0]) begin
            step  <= 7'd0;
            state <= SEARCH;
          end
        end

        SEARCH: begin
          step <= step + 7'd1;
          if (step == 7'd126) begin
            compare_index <= 3'd0;
            state         <= COMPARE;
          end
        end

        COMPARE: begin
          compare_index <= compare_index + 3'd1;
          if (compared > best) begin
            best      <= compared;
            best_nid1 <= nid1_base + {6'd0, compare_index};
          end
          if (compare_index == 3'd7) begin
            step <= 7'd0;
            row   <= next_row;
            group <= next_group;
            if (last_pass)
              state <= RESULT;
            else
              state <= SEARCH;
          end
        end

        RESULT: begin
          if (quarter_phase) begin
            cell_valid  <= 1'b1;
            cell_id     <= {best_nid1, 1'b0} + {1'b0, best_nid1} + {8'd0, nid2};
            cell_metric <= best[15] ? 16'd0 : best;
            sss_done    <= 1'b1;
            state       <= CLEAR;
          end
        end

        default: begin
          if (quarter_phase) begin
            cell_valid <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase

      search_enable <= (state == PRIME) || (state == SEARCH) || (state == COMPARE);
      kept_enable   <= (state == COMBINE && response_valid)
                    || (state == PRIME && prime_count[0])
                    || (state == SEARCH && step != 7'd126)
                    || (state == COMPARE && compare_index == 3'd7 && !last_pass);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(sss_start && state != IDLE));
      assert (!(store_read && store_write));
    end
  end

endmodule
