// ============================================================================
// cse_transform.v : 256-point in-place transform of both antennas
// ============================================================================
module cse_transform (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // Input samples
  input  wire        derotated_valid,
  input  wire        derotated_first,
  input  wire [63:0] derotated_data,
  output reg         transform_done,

  // Bin readout
  input  wire        sss_bin_read,
  input  wire [7:0]  sss_bin_index,
  input  wire        pbch_bin_read,
  input  wire [7:0]  pbch_bin_index,
  output reg  [63:0] bin_data
);

  // ==========================================================================
  // States
  // ==========================================================================
  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] LOAD  = 2'd1;
  localparam [1:0] STAGE = 2'd2;

  localparam [8:0] STAGE_LAST = 9'd259;

  reg  [1:0] state;
  reg  [7:0] load_count;
  reg  [2:0] stage;
  reg  [8:0] cycle;

  // ==========================================================================
  // Butterfly addressing
  // ==========================================================================
  // Operand indices of butterfly pair in the current stage (stage 0 here is
  // the first stage, span 1)
  function [15:0] pair_indices;
    input [2:0] stage_number;
    input [6:0] pair;
    reg   [7:0] wide_pair;
    reg   [7:0] low_mask;
    reg   [7:0] top;
    begin
      wide_pair    = {1'b0, pair};
      low_mask     = (8'd1 << stage_number) - 8'd1;
      top          = ((wide_pair & ~low_mask) << 1) | (wide_pair & low_mask);
      pair_indices = {top | (8'd1 << stage_number), top};
    end
  endfunction

  function [6:0] twiddle_index;
    input [2:0] stage_number;
    input [6:0] pair;
    reg   [6:0] low_mask;
    begin
      low_mask      = (7'd1 << stage_number) - 7'd1;
      twiddle_index = (pair & low_mask) << (3'd7 - stage_number);
    end
  endfunction

  function [7:0] bit_reverse;
    input [7:0] value;
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1)
        bit_reverse[i] = value[7 - i];
    end
  endfunction

  // Reads issue at even cycles for pair cycle / 2, writes at odd cycles from
  // 5 on for pair (cycle - 5) / 2.
  wire        read_issue;
  wire        write_issue;
  wire [6:0]  read_pair;
  wire [6:0]  write_pair;
  wire [8:0]  write_cycle;
  wire [15:0] read_operands;
  wire [15:0] write_operands;
  wire [7:0]  read_top;
  wire [7:0]  read_bottom;
  wire [7:0]  write_top;
  wire [7:0]  write_bottom;
  wire        read_top_bank;
  wire        write_top_bank;

  assign read_issue     = (state == STAGE) && !cycle[0] && (cycle < 9'd256);
  assign write_issue    = (state == STAGE) && cycle[0] && (cycle >= 9'd5);
  assign write_cycle    = cycle - 9'd5;
  assign read_pair      = cycle[7:1];
  assign write_pair     = write_cycle[7:1];
  assign read_operands  = pair_indices(stage, read_pair);
  assign write_operands = pair_indices(stage, write_pair);
  assign read_top       = read_operands[7:0];
  assign read_bottom    = read_operands[15:8];
  assign write_top      = write_operands[7:0];
  assign write_bottom   = write_operands[15:8];
  assign read_top_bank  = ^read_top;
  assign write_top_bank = ^write_top;

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  wire load_take;
  wire read_request;
  wire [7:0] read_index;

  assign load_take    = derotated_valid && (state != STAGE);
  assign read_request = sss_bin_read || pbch_bin_read;
  assign read_index   = sss_bin_read ? sss_bin_index : pbch_bin_index;

  always @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      load_count     <= 8'd0;
      stage          <= 3'd0;
      cycle          <= 9'd0;
      transform_done <= 1'b0;
    end else begin
      transform_done <= 1'b0;
      case (state)
        STAGE: begin
          if (cycle == STAGE_LAST) begin
            cycle <= 9'd0;
            stage <= stage + 3'd1;
            if (stage == 3'd7) begin
              transform_done <= 1'b1;
              state          <= IDLE;
            end
          end else begin
            cycle <= cycle + 9'd1;
          end
        end

        default: begin
          if (load_take) begin
            if (derotated_first) begin
              load_count <= 8'd1;
              state      <= LOAD;
            end else begin
              load_count <= load_count + 8'd1;
              if (load_count == 8'd255) begin
                stage <= 3'd0;
                cycle <= 9'd0;
                state <= STAGE;
              end
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================
  reg  datapath_enable;
  wire datapath_clk;

  always @(posedge clk) begin
    if (reset)
      datapath_enable <= 1'b1;
    else
      datapath_enable <= (state == STAGE);
  end

  cse_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  wire [63:0] bank0_read_data;
  wire [63:0] bank1_read_data;

  // Operand bank of each pair read, two cycles later
  reg  [1:0]  top_bank_delay;

  always @(posedge clk) begin
    if (reset)
      top_bank_delay <= 2'd0;
    else
      top_bank_delay <= {top_bank_delay[0], read_top_bank};
  end

  // Twiddle of the pair in multiplication, from cycle 2 p + 2
  wire [8:0]  twiddle_cycle;
  wire [6:0]  twiddle_pair;
  wire [15:0] table_cosine;
  wire [15:0] table_sine;

  assign twiddle_cycle = cycle - 9'd2;
  assign twiddle_pair  = twiddle_cycle[7:1];

  cse_twiddle u_twiddle (
    .index  (twiddle_index(stage, twiddle_pair)),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  reg         [63:0] operand_top;
  reg         [31:0] bottom_second;
  reg  signed [31:0] real_cosine_product;
  reg  signed [31:0] real_sine_product;
  reg  signed [31:0] imag_cosine_product;
  reg  signed [31:0] imag_sine_product;
  reg         [31:0] top_second;
  reg         [31:0] result_first;

  // Antenna 0 is multiplied in odd cycles, antenna 1 in even cycles. Each
  // multiplier has its own operand registers, loaded one cycle ahead, so
  // that no antenna select or shared fan-out sits in front of it.
  reg  signed [15:0] real_bottom_i;
  reg  signed [15:0] real_bottom_q;
  reg  signed [15:0] real_cosine;
  reg  signed [15:0] real_sine;
  reg  signed [15:0] imag_bottom_i;
  reg  signed [15:0] imag_bottom_q;
  reg  signed [15:0] imag_cosine;
  reg  signed [15:0] imag_sine;

  wire [63:0]        bottom_read_data;

  assign bottom_read_data = top_bank_delay[1] ? bank0_read_data : bank1_read_data;

  // (top 2^14 +- product + half) >> (14 + shift), with shift 2 in the first
  // stage and 1 in the others
  function [33:0] scaled_sum;
    input [15:0] top;
    input [31:0] product;
    input        subtract;
    input        first_stage;
    reg   signed [33:0] sum;
    begin
      if (subtract)
        sum = {{4{top[15]}}, top, 14'd0} - {{2{product[31]}}, product};
      else
        sum = {{4{top[15]}}, top, 14'd0} + {{2{product[31]}}, product};
      if (first_stage)
        scaled_sum = (sum + 34'sd32768) >>> 16;
      else
        scaled_sum = (sum + 34'sd16384) >>> 15;
    end
  endfunction

  function [31:0] butterfly;
    input [31:0] top;
    input [31:0] product_real;
    input [31:0] product_imag;
    input        subtract;
    input        first_stage;
    reg   [33:0] real_sum;
    reg   [33:0] imag_sum;
    begin
      real_sum  = scaled_sum(top[15:0], product_real, subtract, first_stage);
      imag_sum  = scaled_sum(top[31:16], product_imag, subtract, first_stage);
      butterfly = {imag_sum[15:0], real_sum[15:0]};
    end
  endfunction

  function fits;
    input [15:0] top;
    input [31:0] product;
    input        subtract;
    input        first_stage;
    reg   [33:0] sum;
    begin
      sum  = scaled_sum(top, product, subtract, first_stage);
      fits = (sum[33:15] == {19{sum[15]}});
    end
  endfunction

  // Twiddle products, summed in the butterfly's own adder
  wire [31:0] product_i;
  wire [31:0] product_q;

  assign product_i = real_cosine_product + real_sine_product;
  assign product_q = imag_cosine_product - imag_sine_product;

  wire        first_stage;
  wire [31:0] second_top;
  wire [31:0] second_bottom;

  assign first_stage   = (stage == 3'd0);
  assign second_top    = butterfly(top_second, product_i, product_q, 1'b0, first_stage);
  assign second_bottom = butterfly(top_second, product_i, product_q, 1'b1, first_stage);

  reg  [31:0] result_first_bottom;

  always @(posedge datapath_clk) begin
    if (reset) begin
      operand_top         <= 64'd0;
      bottom_second       <= 32'd0;
      real_cosine_product <= 32'd0;
      real_sine_product   <= 32'd0;
      imag_cosine_product <= 32'd0;
      imag_sine_product   <= 32'd0;
      real_bottom_i       <= 16'd0;
      real_bottom_q       <= 16'd0;
      real_cosine         <= 16'd0;
      real_sine           <= 16'd0;
      imag_bottom_i       <= 16'd0;
      imag_bottom_q       <= 16'd0;
      imag_cosine         <= 16'd0;
      imag_sine           <= 16'd0;
      top_second          <= 32'd0;
      result_first        <= 32'd0;
      result_first_bottom <= 32'd0;
    end else begin
      real_cosine_product <= real_bottom_i * real_cosine;
      real_sine_product   <= real_bottom_q * real_sine;
      imag_cosine_product <= imag_bottom_q * imag_cosine;
      imag_sine_product   <= imag_bottom_i * imag_sine;

      if (!cycle[0]) begin
        real_bottom_i <= bottom_read_data[15:0];
        real_bottom_q <= bottom_read_data[31:16];
        real_cosine   <= table_cosine;
        real_sine     <= table_sine;
        imag_bottom_i <= bottom_read_data[15:0];
        imag_bottom_q <= bottom_read_data[31:16];
        imag_cosine   <= table_cosine;
        imag_sine     <= table_sine;
      end else begin
        real_bottom_i <= bottom_second[15:0];
        real_bottom_q <= bottom_second[31:16];
        imag_bottom_i <= bottom_second[15:0];
        imag_bottom_q <= bottom_second[31:16];
      end

      if (!cycle[0]) begin
        operand_top         <= top_bank_delay[1] ? bank1_read_data : bank0_read_data;
        bottom_second       <= bottom_read_data[63:32];
        top_second          <= operand_top[63:32];
        result_first        <= butterfly(operand_top[31:0], product_i, product_q, 1'b0, first_stage);
        result_first_bottom <= butterfly(operand_top[31:0], product_i, product_q, 1'b1, first_stage);
      end
    end
  end

  // ==========================================================================
  // Bank inputs
  // ==========================================================================
  reg         bank0_enable;
  reg         bank0_write;
  reg  [6:0]  bank0_address;
  reg  [63:0] bank0_write_data;
  reg         bank1_enable;
  reg         bank1_write;
  reg  [6:0]  bank1_address;
  reg  [63:0] bank1_write_data;

  wire [7:0]  load_index;
  wire        load_bank;
  wire [63:0] write_top_data;
  wire [63:0] write_bottom_data;

  assign load_index        = bit_reverse(derotated_first ? 8'd0 : load_count);
  assign load_bank         = ^load_index;
  assign write_top_data    = {second_top, result_first};
  assign write_bottom_data = {second_bottom, result_first_bottom};

  always @(posedge clk) begin
    if (reset) begin
      bank0_enable     <= 1'b0;
      bank0_write      <= 1'b0;
      bank0_address    <= 7'd0;
      bank0_write_data <= 64'd0;
      bank1_enable     <= 1'b0;
      bank1_write      <= 1'b0;
      bank1_address    <= 7'd0;
      bank1_write_data <= 64'd0;
    end else if (state == STAGE) begin
      bank0_enable  <= read_issue || write_issue;
      bank0_write   <= write_issue;
      bank1_enable  <= read_issue || write_issue;
      bank1_write   <= write_issue;
      if (write_issue) begin
        bank0_address    <= write_top_bank ? write_bottom[7:1] : write_top[7:1];
        bank0_write_data <= write_top_bank ? write_bottom_data : write_top_data;
        bank1_address    <= write_top_bank ? write_top[7:1] : write_bottom[7:1];
        bank1_write_data <= write_top_bank ? write_top_data : write_bottom_data;
      end else begin
        bank0_address <= read_top_bank ? read_bottom[7:1] : read_top[7:1];
        bank1_address <= read_top_bank ? read_top[7:1] : read_bottom[7:1];
      end
    end else if (load_take) begin
      bank0_enable     <= !load_bank;
      bank0_write      <= 1'b1;
      bank0_address    <= load_index[7:1];
      bank0_write_data <= derotated_data;
      bank1_enable     <= load_bank;
      bank1_write      <= 1'b1;
      bank1_address    <= load_index[7:1];
      bank1_write_data <= derotated_data;
    end else begin
      bank0_enable <= 1'b0;
      bank0_write  <= 1'b0;
      bank1_enable <= 1'b0;
      bank1_write  <= 1'b0;
    end
  end

  // Reader requests address the banks straight from the readers' registers,
  // so that a bin is taken three half edges after its request register rises.
  wire        read_direct;
  wire        bank0_pin_enable;
  wire        bank1_pin_enable;
  wire [6:0]  bank0_pin_address;
  wire [6:0]  bank1_pin_address;

  assign read_direct       = read_request && (state != STAGE) && !bank0_enable && !bank1_enable;
  assign bank0_pin_enable  = bank0_enable || (read_direct && !(^read_index));
  assign bank1_pin_enable  = bank1_enable || (read_direct && (^read_index));
  assign bank0_pin_address = read_direct ? read_index[7:1] : bank0_address;
  assign bank1_pin_address = read_direct ? read_index[7:1] : bank1_address;

  cse_sram_128x64 u_bank0 (
    .clk        (clk),
    .enable     (bank0_pin_enable),
    .write      (bank0_write),
    .address    (bank0_pin_address),
    .write_data (bank0_write_data),
    .read_data  (bank0_read_data)
  );

  cse_sram_128x64 u_bank1 (
    .clk        (clk),
    .enable     (bank1_pin_enable),
    .write      (bank1_write),
    .address    (bank1_pin_address),
    .write_data (bank1_write_data),
    .read_data  (bank1_read_data)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================
  reg        readout_valid;
  reg        readout_bank;

  always @(posedge clk) begin
    if (reset) begin
      readout_valid <= 1'b0;
      readout_bank  <= 1'b0;
      bin_data      <= 64'd0;
    end else begin
      readout_valid <= read_direct;
      readout_bank  <= ^read_index;
      if (readout_valid)
        bin_data <= readout_bank ? bank1_read_data : bank0_read_data;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(derotated_valid && state == STAGE));
      assert (!(sss_bin_read && pbch_bin_read));
      assert (!(read_request && (load_take || bank0_enable || bank1_enable) && state != STAGE));
    end
  end

  // Every butterfly result fits in 16 bits (specification, section 3.3)
  wire [31:0] checked_top;

  assign checked_top = cycle[0] ? top_second : operand_top[31:0];

  always @(posedge clk) begin
    if (!reset && state == STAGE && cycle >= 9'd4) begin
      assert (fits(checked_top[15:0], product_i, 1'b0, first_stage));
      assert (fits(checked_top[15:0], product_i, 1'b1, first_stage));
      assert (fits(checked_top[31:16], product_q, 1'b0, first_stage));
      assert (fits(checked_top[31:16], product_q, 1'b1, first_stage));
    end
  end

endmodule
