// Reference chirp and dechirp
module lane_dechirp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  sf_code,
  input  logic [19:0] frequency,
  input  logic        issue,
  input  logic        issue_high,
  input  logic [63:0] window_rdata,
  output logic        word_valid,
  output logic [63:0] word
);

  localparam int LANES = mud_pkg::BINS_PER_CYCLE;

  // Valid pipe, bit k is a read issue delayed by k+1 cycles
  logic [5:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], issue};
    end
  end

  logic gated_clk;
  logic active;

  assign active = start | issue | (|valid_pipe);

  mud_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Phase accumulators for samples 2w and 2w+1; the second half of the window is offset by F*N/2
  logic [19:0] phase_even;
  logic [19:0] phase_odd;
  logic [19:0] step_even;
  logic [19:0] step_odd;
  logic [19:0] step_increment;
  logic [19:0] half_offset;
  logic        advance;

  logic [19:0] chirp_base;
  logic [19:0] chirp_quad;
  logic [19:0] chirp_octo;
  logic [19:0] frequency_double;

  always_comb begin
    case (sf_code)
      2'd0: chirp_base = 20'h01000;
      2'd1: chirp_base = 20'h00800;
      2'd2: chirp_base = 20'h00400;
      default: chirp_base = 20'h00200;
    endcase
  end

  assign chirp_quad = {chirp_base[17:0], 2'b0};
  assign chirp_octo = {chirp_base[16:0], 3'b0};
  assign frequency_double = {frequency[18:0], 1'b0};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_even <= '0;
      phase_odd <= '0;
      step_even <= '0;
      step_odd <= '0;
      step_increment <= '0;
      half_offset <= '0;
    end else if (start) begin
      phase_even <= '0;
      phase_odd <= chirp_base + 20'h80000 + frequency;
      step_even <= chirp_quad + frequency_double;
      step_odd <= chirp_octo + frequency_double;
      step_increment <= chirp_octo;
      half_offset <= frequency << (6 + sf_code);
    end else if (advance) begin
      phase_even <= phase_even + step_even;
      phase_odd <= phase_odd + step_odd;
      step_even <= step_even + step_increment;
      step_odd <= step_odd + step_increment;
    end
  end

  // Per-lane phase index, table lookup, products and rounding
  logic [31:0] sample [LANES];
  logic [LANES-1:0] lane_odd;
  logic [LANES-1:0] lane_high;

  if (LANES == 2) begin : g_select_wide
    assign advance = issue & issue_high;
    assign lane_odd = 2'b10;
    assign lane_high = {2{issue_high}};
    assign sample[0] = window_rdata[31:0];
    assign sample[1] = window_rdata[63:32];
  end else begin : g_select_narrow
    // One sample a cycle: the odd sample follows a cycle after the issue, from a held copy
    logic        high_delayed;
    logic [31:0] held_sample;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        high_delayed <= 1'b0;
      end else if (issue) begin
        high_delayed <= issue_high;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_sample <= '0;
      end else begin
        held_sample <= window_rdata[63:32];
      end
    end

    assign advance = valid_pipe[0] & high_delayed;
    assign lane_odd = valid_pipe[0];
    assign lane_high = valid_pipe[0] ? high_delayed : issue_high;
    assign sample[0] = valid_pipe[3] ? held_sample : window_rdata[31:0];
  end

  logic signed [15:0] result_re [LANES];
  logic signed [15:0] result_im [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [19:0]        phase;
    logic [9:0]         index;
    logic signed [15:0] ref_cos;
    logic signed [15:0] ref_sin;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic signed [23:0] ic_high;
    logic signed [24:0] ic_low;
    logic signed [23:0] qs_high;
    logic signed [24:0] qs_low;
    logic signed [23:0] is_high;
    logic signed [24:0] is_low;
    logic signed [23:0] qc_high;
    logic signed [24:0] qc_low;
    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;

    // Add the half-window offset; odd samples of the second half also gain 2**19
    assign phase = (lane_odd[lane] ? phase_odd : phase_even) + (lane_high[lane] ? half_offset : 20'h0);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        index <= '0;
      end else begin
        index <= {phase[19] ^ (lane_high[lane] & lane_odd[lane]), phase[18:10]};
      end
    end

    lane_sine u_sine (
      .clk(gated_clk),
      .rst_n(rst_n),
      .index(index),
      .cosine(ref_cos),
      .sine(ref_sin)
    );

    assign sample_i = sample[lane][15:0];
    assign sample_q = sample[lane][31:16];

    lane_multiply #(
      .WIDTH(16)
    ) u_ic (
      .clk(gated_clk),
      .rst_n(rst_n),
      .a(sample_i),
      .b(ref_cos),
      .partial_high(ic_high),
      .partial_low(ic_low)
    );

    lane_multiply #(
      .WIDTH(16)
    ) u_qs (
      .clk(gated_clk),
      .rst_n(rst_n),
      .a(sample_q),
      .b(ref_sin),
      .partial_high(qs_high),
      .partial_low(qs_low)
    );

    lane_multiply #(
      .WIDTH(16)
    ) u_is (
      .clk(gated_clk),
      .rst_n(rst_n),
      .a(sample_i),
      .b(ref_sin),
      .partial_high(is_high),
      .partial_low(is_low)
    );

    lane_multiply #(
      .WIDTH(16)
    ) u_qc (
      .clk(gated_clk),
      .rst_n(rst_n),
      .a(sample_q),
      .b(ref_cos),
      .partial_high(qc_high),
      .partial_low(qc_low)
    );

    assign sum_re = (33'(ic_high) <<< 8) + 33'(ic_low) - (33'(qs_high) <<< 8) - 33'(qs_low) + 33'sd16384;
    assign sum_im = (33'(is_high) <<< 8) + 33'(is_low) + (33'(qc_high) <<< 8) + 33'(qc_low) + 33'sd16384;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_re[lane] <= '0;
        result_im[lane] <= '0;
      end else begin
        result_re[lane] <= sum_re[30:15];
        result_im[lane] <= sum_im[30:15];
      end
    end
  end

  // Assemble the dechirped word
  if (LANES == 2) begin : g_out_wide
    assign word_valid = valid_pipe[4];
    assign word = {result_im[1], result_re[1], result_im[0], result_re[0]};
  end else begin : g_out_narrow
    logic [31:0] low_result;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_result <= '0;
      end else if (valid_pipe[4]) begin
        low_result <= {result_im[0], result_re[0]};
      end
    end

    assign word_valid = valid_pipe[5];
    assign word = {result_im[0], result_re[0], low_result};
  end

endmodule
