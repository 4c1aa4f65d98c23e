// In-place radix-2 FFT
module lane_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  sf_code,
  input  logic        chirp_valid,
  input  logic [63:0] chirp_word,
  input  logic [63:0] a_rdata,
  input  logic [63:0] b_rdata,
  output logic        chirp_issue,
  output logic        chirp_high,
  output logic        window_en,
  output logic [8:0]  window_addr,
  output logic        window_read_done,
  output logic        a_en,
  output logic        a_write,
  output logic [8:0]  a_addr,
  output logic [63:0] a_wdata,
  output logic        b_en,
  output logic        b_write,
  output logic [8:0]  b_addr,
  output logic [63:0] b_wdata,
  output logic        stream_valid,
  output logic        stream_last,
  output logic [8:0]  stream_addr,
  output logic [63:0] stream_data
);

  localparam int SLOT = 2 / mud_pkg::BINS_PER_CYCLE;
  localparam int GROUP = 2 * SLOT;
  localparam int PRODUCT_STAGES = (SLOT == 1) ? 2 : 3;

  // Stage geometry: d = 2**(SF-t), a group reads words wa and wa + 2**span
  logic       running;
  logic       reading;
  logic [3:0] stage;
  logic [3:0] sf;
  logic [3:0] distance_log;
  logic [3:0] span;
  logic [7:0] last_group;
  logic       first_stage;
  logic       last_stage;

  assign sf = 4'd7 + {2'b00, sf_code};
  assign distance_log = sf - stage;
  assign span = (distance_log == 4'd0) ? 4'd0 : distance_log - 4'd1;
  assign first_stage = (stage == 4'd1);
  assign last_stage = (distance_log == 4'd0);

  always_comb begin
    case (sf_code)
      2'd0: last_group = 8'd31;
      2'd1: last_group = 8'd63;
      2'd2: last_group = 8'd127;
      default: last_group = 8'd255;
    endcase
  end

  function automatic logic [8:0] word_of(input logic [7:0] group, input logic [3:0] insert, input logic high);
    logic [8:0] wide;
    logic [8:0] low_mask;
    wide = {1'b0, group};
    low_mask = (9'd1 << insert) - 9'd1;
    return ((wide & ~low_mask) << 1) | (wide & low_mask) | (high ? (9'd1 << insert) : 9'd0);
  endfunction

  // Read side
  logic [7:0] read_group;
  logic [1:0] read_phase;
  logic       issue_low;
  logic       issue_high;
  logic       issue_any;
  logic [8:0] read_addr;
  logic       read_last;

  assign issue_low = reading & (read_phase == 2'd0);
  assign issue_high = reading & (read_phase == 2'(SLOT));
  assign issue_any = issue_low | issue_high;
  assign read_addr = word_of(read_group, span, issue_high);
  assign read_last = issue_high & (read_group == last_group);

  assign window_en = issue_any & first_stage;
  assign window_addr = (issue_any & first_stage) ? read_addr : '0;
  assign window_read_done = read_last & first_stage;
  assign chirp_issue = window_en;
  assign chirp_high = issue_high;

  // Write side
  logic       write_low;
  logic       write_high;
  logic       write_any;
  logic [7:0] write_group;
  logic [8:0] write_addr;
  logic [63:0] write_data;
  logic       write_last;
  logic       write_to_a;

  assign write_any = write_low | write_high;
  assign write_addr = word_of(write_group, span, write_high);
  assign write_last = write_high & (write_group == last_group);
  assign write_to_a = stage[0];

  // Sequence the stages; the next stage reads right after the last write of this one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      reading <= 1'b0;
      stage <= 4'd1;
      read_group <= '0;
      read_phase <= '0;
      write_group <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        reading <= 1'b1;
        stage <= 4'd1;
        read_group <= '0;
        read_phase <= '0;
        write_group <= '0;
      end else begin
        if (reading) begin
          read_phase <= (read_phase == 2'(GROUP - 1)) ? 2'd0 : read_phase + 2'd1;
          if (read_phase == 2'(GROUP - 1)) begin
            read_group <= read_group + 8'd1;
          end
          if (read_last) begin
            reading <= 1'b0;
          end
        end
        if (write_high) begin
          write_group <= write_group + 8'd1;
        end
        if (write_last) begin
          write_group <= '0;
          read_group <= '0;
          read_phase <= '0;
          if (last_stage) begin
            running <= 1'b0;
          end else begin
            stage <= stage + 4'd1;
            reading <= 1'b1;
          end
        end
      end
    end
  end

  // Memory requests
  logic read_from_a;
  logic read_from_b;

  assign read_from_a = ~first_stage & ~stage[0];
  assign read_from_b = ~first_stage & stage[0];

  assign a_en = (issue_any & read_from_a) | (write_any & write_to_a);
  assign a_write = write_any & write_to_a;
  assign a_addr = (issue_any & read_from_a) ? read_addr : ((write_any & write_to_a) ? write_addr : '0);
  assign a_wdata = (write_any & write_to_a) ? write_data : '0;
  assign b_en = (issue_any & read_from_b) | (write_any & ~write_to_a);
  assign b_write = write_any & ~write_to_a;
  assign b_addr = (issue_any & read_from_b) ? read_addr : ((write_any & ~write_to_a) ? write_addr : '0);
  assign b_wdata = (write_any & ~write_to_a) ? write_data : '0;

  assign stream_valid = write_any & last_stage;
  assign stream_last = write_last & last_stage;
  assign stream_addr = stream_valid ? write_addr : '0;
  assign stream_data = stream_valid ? write_data : '0;

  // Words arrive from the dechirp in stage 1 and from the read memory three cycles after the issue
  logic [2:0]  read_pipe;
  logic        word_valid;
  logic [63:0] word;
  logic        have_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], issue_any & ~first_stage};
    end
  end

  assign word_valid = first_stage ? chirp_valid : read_pipe[2];
  assign word = first_stage ? chirp_word : (stage[0] ? b_rdata : a_rdata);

  // Butterfly issue: the first when the high word arrives, the second SLOT cycles later
  logic [SLOT-1:0] second_pipe;
  logic            first_issue;
  logic            second_issue;
  logic [2*SLOT-2:0] twiddle_pipe;
  logic            twiddle_second;
  logic [7:0]      twiddle_group;

  assign first_issue = word_valid & have_low;
  assign second_issue = second_pipe[SLOT-1];

  assign twiddle_second = twiddle_pipe[2*SLOT-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_low <= 1'b0;
      second_pipe <= '0;
      twiddle_pipe <= '0;
      twiddle_group <= '0;
    end else begin
      if (word_valid) begin
        have_low <= ~have_low;
      end
      second_pipe <= SLOT'({second_pipe, first_issue});
      twiddle_pipe <= (2*SLOT-1)'({twiddle_pipe, word_valid & ~have_low});
      if (twiddle_second) begin
        twiddle_group <= twiddle_group + 8'd1;
      end
      if (start | write_last) begin
        have_low <= 1'b0;
        twiddle_group <= '0;
      end
    end
  end

  logic gated_clk;

  mud_clock_gate u_gate (
    .clk(clk),
    .enable(start | running),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Hold the low and high word of the group
  logic [63:0] low_word;
  logic [63:0] high_word;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_word <= '0;
      high_word <= '0;
    end else if (word_valid) begin
      if (have_low) begin
        high_word <= word;
      end else begin
        low_word <= word;
      end
    end
  end

  // Operands: within one word in the last stage, across the two words otherwise
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_comb begin
    if (second_issue) begin
      operand_a = last_stage ? high_word[31:0] : low_word[63:32];
      operand_b = high_word[63:32];
    end else begin
      operand_a = low_word[31:0];
      operand_b = last_stage ? low_word[63:32] : word[31:0];
    end
  end

  // Twiddle index (p mod d) << (9 - log2 d), looked up two cycles ahead of the product
  logic [8:0] twiddle_position;
  logic [8:0] twiddle_mask;
  logic [8:0] twiddle_index;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;

  assign twiddle_position = {twiddle_group, twiddle_second};
  assign twiddle_mask = (9'd1 << distance_log) - 9'd1;
  assign twiddle_index = (twiddle_position & twiddle_mask) << (4'd9 - distance_log);

  lane_sine u_twiddle (
    .clk(gated_clk),
    .rst_n(rst_n),
    .index({1'b0, twiddle_index}),
    .cosine(twiddle_cos),
    .sine(twiddle_sin)
  );

  // Sum and difference
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic [31:0]        top;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic [PRODUCT_STAGES:0] butterfly_pipe;
  logic [PRODUCT_STAGES:0] butterfly_second;

  assign a_re = operand_a[15:0];
  assign a_im = operand_a[31:16];
  assign b_re = operand_b[15:0];
  assign b_im = operand_b[31:16];
  assign sum_re = a_re + b_re + 17'sd1;
  assign sum_im = a_im + b_im + 17'sd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      top <= '0;
      diff_re <= '0;
      diff_im <= '0;
    end else if (first_issue | second_issue) begin
      top <= {sum_im[16:1], sum_re[16:1]};
      diff_re <= a_re - b_re;
      diff_im <= a_im - b_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_pipe <= '0;
      butterfly_second <= '0;
    end else begin
      butterfly_pipe <= {butterfly_pipe[PRODUCT_STAGES-1:0], first_issue | second_issue};
      butterfly_second <= {butterfly_second[PRODUCT_STAGES-1:0], second_issue};
    end
  end

  // Twiddle product, rounded and saturated
  logic signed [15:0] bottom_re;
  logic signed [15:0] bottom_im;

  function automatic logic signed [15:0] round_sat(input logic signed [33:0] value);
    logic signed [33:0] rounded;
    rounded = (value + 34'sd16384) >>> 15;
    if (rounded > 34'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -34'sd32768) begin
      return 16'sh8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  if (SLOT == 1) begin : g_product_wide
    logic signed [24:0] rc_high;
    logic signed [25:0] rc_low;
    logic signed [24:0] is_high;
    logic signed [25:0] is_low;
    logic signed [24:0] rs_high;
    logic signed [25:0] rs_low;
    logic signed [24:0] ic_high;
    logic signed [25:0] ic_low;

    lane_multiply #(
      .WIDTH(17)
    ) u_rc (
      .clk(gated_clk),
      .rst_n(rst_n),
      .a(diff_re),
      .b(twiddle_cos),
      .partial_high(rc_high),
      .partial_low(rc_low)
    );

    lane_multiply #(
      .WIDTH(17)
    ) u_is (
      .clk(gated_clk),
      .rst_n(rst_n),
      .a(diff_im),
      .b(twiddle_sin),
      .partial_high(is_high),
      .partial_low(is_low)
    );

    lane_multiply #(
      .WIDTH(17)
    ) u_rs (
      .clk(gated_clk),
      .rst_n(rst_n),
      .a(diff_re),
      .b(twiddle_sin),
      .partial_high(rs_high),
      .partial_low(rs_low)
    );

    lane_multiply #(
      .WIDTH(17)
    ) u_ic (
      .clk(gated_clk),
      .rst_n(rst_n),
      .a(diff_im),
      .b(twiddle_cos),
      .partial_high(ic_high),
      .partial_low(ic_low)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        bottom_re <= '0;
        bottom_im <= '0;
      end else begin
        bottom_re <= round_sat((34'(rc_high) <<< 8) + 34'(rc_low) - (34'(is_high) <<< 8) - 34'(is_low));
        bottom_im <= round_sat((34'(rs_high) <<< 8) + 34'(rs_low) + (34'(ic_high) <<< 8) + 34'(ic_low));
      end
    end
  end else begin : g_product_narrow
    // Two multipliers: the real part in the first cycle of the slot, the imaginary part in the second
    logic signed [15:0] held_cos;
    logic signed [15:0] held_sin;
    logic signed [24:0] first_high;
    logic signed [25:0] first_low;
    logic signed [24:0] second_high;
    logic signed [25:0] second_low;
    logic               imaginary;
    logic               imaginary_product;
    logic signed [15:0] operand_cos;
    logic signed [15:0] operand_sin;
    logic signed [33:0] product_first;
    logic signed [33:0] product_second;
    logic signed [33:0] product_sum;

    assign imaginary = butterfly_pipe[1];
    assign operand_cos = imaginary ? held_sin : twiddle_cos;
    assign operand_sin = imaginary ? held_cos : twiddle_sin;

    lane_multiply #(
      .WIDTH(17)
    ) u_first (
      .clk(gated_clk),
      .rst_n(rst_n),
      .a(diff_re),
      .b(operand_cos),
      .partial_high(first_high),
      .partial_low(first_low)
    );

    lane_multiply #(
      .WIDTH(17)
    ) u_second (
      .clk(gated_clk),
      .rst_n(rst_n),
      .a(diff_im),
      .b(operand_sin),
      .partial_high(second_high),
      .partial_low(second_low)
    );

    assign product_first = (34'(first_high) <<< 8) + 34'(first_low);
    assign product_second = (34'(second_high) <<< 8) + 34'(second_low);
    assign product_sum = imaginary_product ? product_first + product_second : product_first - product_second;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_cos <= '0;
        held_sin <= '0;
        imaginary_product <= 1'b0;
        bottom_re <= '0;
        bottom_im <= '0;
      end else begin
        held_cos <= twiddle_cos;
        held_sin <= twiddle_sin;
        imaginary_product <= imaginary;
        if (imaginary_product) begin
          bottom_im <= round_sat(product_sum);
        end else begin
          bottom_re <= round_sat(product_sum);
        end
      end
    end
  end

  // Delay the top half to meet the bottom half
  logic [31:0] top_delay [PRODUCT_STAGES];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PRODUCT_STAGES; i++) begin
        top_delay[i] <= '0;
      end
    end else begin
      top_delay[0] <= top;
      for (int i = 1; i < PRODUCT_STAGES; i++) begin
        top_delay[i] <= top_delay[i-1];
      end
    end
  end

  // Collect both butterflies of a group and write the low word, then the high word
  logic        result_valid;
  logic        result_second;
  logic [31:0] result_top;
  logic [31:0] result_bottom;
  logic [31:0] first_top;
  logic [31:0] first_bottom;
  logic [63:0] pending_word;
  logic [SLOT-1:0] pending_pipe;

  assign result_valid = butterfly_pipe[PRODUCT_STAGES];
  assign result_second = butterfly_second[PRODUCT_STAGES];
  assign result_top = top_delay[PRODUCT_STAGES-1];
  assign result_bottom = {bottom_im, bottom_re};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_top <= '0;
      first_bottom <= '0;
      pending_word <= '0;
    end else if (result_valid) begin
      if (result_second) begin
        pending_word <= last_stage ? {result_bottom, result_top} : {result_bottom, first_bottom};
      end else begin
        first_top <= result_top;
        first_bottom <= result_bottom;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_pipe <= '0;
    end else begin
      pending_pipe <= SLOT'({pending_pipe, result_valid & result_second});
    end
  end

  assign write_low = result_valid & result_second;
  assign write_high = pending_pipe[SLOT-1];
  assign write_data = write_high ? pending_word : (last_stage ? {first_bottom, first_top} : {result_top, first_top});

endmodule
