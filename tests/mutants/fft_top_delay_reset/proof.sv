// FFT top-half delay without reset
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic [19:0] any_frequency,
  input logic [63:0] any_window_rdata,
  input logic [63:0] any_a_rdata,
  input logic [63:0] any_b_rdata
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the inputs on the falling edge; hold reset through the first cycle
  logic        rst_n_input;
  logic        scan_en;
  logic        start;
  logic [1:0]  sf_code;
  logic [19:0] frequency;
  logic [63:0] window_rdata;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    start <= any_start;
    sf_code <= any_sf_code;
    frequency <= any_frequency;
    window_rdata <= any_window_rdata;
    a_rdata <= any_a_rdata;
    b_rdata <= any_b_rdata;
  end

  assign rst_n = rst_n_input & started;

  // Outputs of the dechirp and the FFT
  typedef struct packed {
    logic        word_valid;
    logic [63:0] word;
    logic        chirp_issue;
    logic        chirp_high;
    logic        window_en;
    logic [8:0]  window_addr;
    logic        window_read_done;
    logic        a_en;
    logic        a_write;
    logic [8:0]  a_addr;
    logic [63:0] a_wdata;
    logic        b_en;
    logic        b_write;
    logic [8:0]  b_addr;
    logic [63:0] b_wdata;
    logic        stream_valid;
    logic        stream_last;
    logic [8:0]  stream_addr;
    logic [63:0] stream_data;
  } outputs_t;

  outputs_t reference_out;
  outputs_t mutant_out;

  // Unmutated set
  lane_dechirp reference_dechirp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .frequency(frequency),
    .issue(reference_out.chirp_issue),
    .issue_high(reference_out.chirp_high),
    .window_rdata(window_rdata),
    .word_valid(reference_out.word_valid),
    .word(reference_out.word)
  );

  lane_fft reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .chirp_valid(reference_out.word_valid),
    .chirp_word(reference_out.word),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .chirp_issue(reference_out.chirp_issue),
    .chirp_high(reference_out.chirp_high),
    .window_en(reference_out.window_en),
    .window_addr(reference_out.window_addr),
    .window_read_done(reference_out.window_read_done),
    .a_en(reference_out.a_en),
    .a_write(reference_out.a_write),
    .a_addr(reference_out.a_addr),
    .a_wdata(reference_out.a_wdata),
    .b_en(reference_out.b_en),
    .b_write(reference_out.b_write),
    .b_addr(reference_out.b_addr),
    .b_wdata(reference_out.b_wdata),
    .stream_valid(reference_out.stream_valid),
    .stream_last(reference_out.stream_last),
    .stream_addr(reference_out.stream_addr),
    .stream_data(reference_out.stream_data)
  );

  // Mutated set
  lane_dechirp_mutant mutant_dechirp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .frequency(frequency),
    .issue(mutant_out.chirp_issue),
    .issue_high(mutant_out.chirp_high),
    .window_rdata(window_rdata),
    .word_valid(mutant_out.word_valid),
    .word(mutant_out.word)
  );

  lane_fft_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .chirp_valid(mutant_out.word_valid),
    .chirp_word(mutant_out.word),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .chirp_issue(mutant_out.chirp_issue),
    .chirp_high(mutant_out.chirp_high),
    .window_en(mutant_out.window_en),
    .window_addr(mutant_out.window_addr),
    .window_read_done(mutant_out.window_read_done),
    .a_en(mutant_out.a_en),
    .a_write(mutant_out.a_write),
    .a_addr(mutant_out.a_addr),
    .a_wdata(mutant_out.a_wdata),
    .b_en(mutant_out.b_en),
    .b_write(mutant_out.b_write),
    .b_addr(mutant_out.b_addr),
    .b_wdata(mutant_out.b_wdata),
    .stream_valid(mutant_out.stream_valid),
    .stream_last(mutant_out.stream_last),
    .stream_addr(mutant_out.stream_addr),
    .stream_data(mutant_out.stream_data)
  );

  // Compare every output in every step after the first reset
  always @* begin
    if (started) begin
      assert (mutant_out == reference_out);
    end
  end

  // Cut multipliers, bound by multiply_equal_16, multiply_equal_17 and multiply_reset: equal
  // operands at the last edge give equal products, and a reset since the last edge gives zero
  `define PRODUCTS(name) {name.partial_high, name.partial_low}
  `define OPERANDS(name) {name.a, name.b}

  logic [1:0] fft_same;
  logic [3:0] dechirp_same;
  logic       fft_cleared;
  logic       dechirp_cleared;

  always @(posedge reference.gated_clk) begin
    fft_same[0] <= `OPERANDS(mutant.g_product_narrow.u_first) == `OPERANDS(reference.g_product_narrow.u_first);
    fft_same[1] <= `OPERANDS(mutant.g_product_narrow.u_second) == `OPERANDS(reference.g_product_narrow.u_second);
  end

  always @(posedge reference_dechirp.gated_clk) begin
    dechirp_same[0] <= `OPERANDS(mutant_dechirp.g_lane[0].u_ic) == `OPERANDS(reference_dechirp.g_lane[0].u_ic);
    dechirp_same[1] <= `OPERANDS(mutant_dechirp.g_lane[0].u_qs) == `OPERANDS(reference_dechirp.g_lane[0].u_qs);
    dechirp_same[2] <= `OPERANDS(mutant_dechirp.g_lane[0].u_is) == `OPERANDS(reference_dechirp.g_lane[0].u_is);
    dechirp_same[3] <= `OPERANDS(mutant_dechirp.g_lane[0].u_qc) == `OPERANDS(reference_dechirp.g_lane[0].u_qc);
  end

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_cleared <= 1'b1;
    end else begin
      fft_cleared <= 1'b0;
    end
  end

  always @(posedge reference_dechirp.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dechirp_cleared <= 1'b1;
    end else begin
      dechirp_cleared <= 1'b0;
    end
  end

  always @* begin
    if (fft_same[0]) assume (`PRODUCTS(mutant.g_product_narrow.u_first) == `PRODUCTS(reference.g_product_narrow.u_first));
    if (fft_same[1]) assume (`PRODUCTS(mutant.g_product_narrow.u_second) == `PRODUCTS(reference.g_product_narrow.u_second));
    if (dechirp_same[0]) assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_ic) == `PRODUCTS(reference_dechirp.g_lane[0].u_ic));
    if (dechirp_same[1]) assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_qs) == `PRODUCTS(reference_dechirp.g_lane[0].u_qs));
    if (dechirp_same[2]) assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_is) == `PRODUCTS(reference_dechirp.g_lane[0].u_is));
    if (dechirp_same[3]) assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_qc) == `PRODUCTS(reference_dechirp.g_lane[0].u_qc));
    if (fft_cleared) begin
      assume (`PRODUCTS(reference.g_product_narrow.u_first) == 0 && `PRODUCTS(mutant.g_product_narrow.u_first) == 0);
      assume (`PRODUCTS(reference.g_product_narrow.u_second) == 0 && `PRODUCTS(mutant.g_product_narrow.u_second) == 0);
    end
    if (dechirp_cleared) begin
      assume (`PRODUCTS(reference_dechirp.g_lane[0].u_ic) == 0 && `PRODUCTS(mutant_dechirp.g_lane[0].u_ic) == 0);
      assume (`PRODUCTS(reference_dechirp.g_lane[0].u_qs) == 0 && `PRODUCTS(mutant_dechirp.g_lane[0].u_qs) == 0);
      assume (`PRODUCTS(reference_dechirp.g_lane[0].u_is) == 0 && `PRODUCTS(mutant_dechirp.g_lane[0].u_is) == 0);
      assume (`PRODUCTS(reference_dechirp.g_lane[0].u_qc) == 0 && `PRODUCTS(mutant_dechirp.g_lane[0].u_qc) == 0);
    end
  end

  // Lemmas proved alongside. They hold from the first step, and with no guard the prover
  // can use each equality as it stands.
  `define SAME(name) assert (mutant.name == reference.name)
  `define SAME_DECHIRP(name) assert (mutant_dechirp.name == reference_dechirp.name)

  // Count the FFT's gated edges since reset, up to the depth of the top-half delay
  localparam int STAGES = 3;

  logic [STAGES-1:0] loaded;

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
    end else begin
      loaded <= {loaded[STAGES-2:0], 1'b1};
    end
  end

  // Collect a result only once the delay has been clocked through, as fft_top_delay_load proves
  always @* begin
    if (reference.result_valid) begin
      assume (loaded[STAGES-1]);
    end
  end

  // Delay stages equal once clocked since reset; products equal while their operands were
  always @* begin
    for (int stage = 0; stage < STAGES; stage++) begin
      if (loaded[stage]) begin
        `SAME(top_delay[stage]);
      end
    end
    assert (fft_same[0] || fft_cleared);
    assert (fft_same[1] || fft_cleared);
    for (int index = 0; index < 4; index++) begin
      assert (dechirp_same[index] || dechirp_cleared);
    end
  end

  // Every other register is equal in both copies
  always @* begin
    `SAME(running);
    `SAME(reading);
    `SAME(stage);
    `SAME(read_group);
    `SAME(read_phase);
    `SAME(write_group);
    `SAME(read_pipe);
    `SAME(have_low);
    `SAME(second_pipe);
    `SAME(twiddle_pipe);
    `SAME(twiddle_group);
    `SAME(low_word);
    `SAME(high_word);
    `SAME(top);
    `SAME(diff_re);
    `SAME(diff_im);
    `SAME(butterfly_pipe);
    `SAME(butterfly_second);
    `SAME(u_twiddle.cosine_address);
    `SAME(u_twiddle.cosine_negate);
    `SAME(u_twiddle.sine_address);
    `SAME(u_twiddle.sine_negate);
    `SAME(u_twiddle.cosine);
    `SAME(u_twiddle.sine);
    `SAME(g_product_narrow.held_cos);
    `SAME(g_product_narrow.held_sin);
    `SAME(g_product_narrow.imaginary_product);
    `SAME(bottom_re);
    `SAME(bottom_im);
    `SAME(first_top);
    `SAME(first_bottom);
    `SAME(pending_word);
    `SAME(pending_pipe);
    `SAME(u_gate.u_cell.enable_latched);
    `SAME_DECHIRP(valid_pipe);
    `SAME_DECHIRP(phase_even);
    `SAME_DECHIRP(phase_odd);
    `SAME_DECHIRP(step_even);
    `SAME_DECHIRP(step_odd);
    `SAME_DECHIRP(step_increment);
    `SAME_DECHIRP(half_offset);
    `SAME_DECHIRP(g_select_narrow.high_delayed);
    `SAME_DECHIRP(g_select_narrow.held_sample);
    `SAME_DECHIRP(g_lane[0].index);
    `SAME_DECHIRP(g_lane[0].u_sine.cosine_address);
    `SAME_DECHIRP(g_lane[0].u_sine.cosine_negate);
    `SAME_DECHIRP(g_lane[0].u_sine.sine_address);
    `SAME_DECHIRP(g_lane[0].u_sine.sine_negate);
    `SAME_DECHIRP(g_lane[0].u_sine.cosine);
    `SAME_DECHIRP(g_lane[0].u_sine.sine);
    `SAME_DECHIRP(result_re);
    `SAME_DECHIRP(result_im);
    `SAME_DECHIRP(g_out_narrow.low_result);
    `SAME_DECHIRP(u_gate.u_cell.enable_latched);
  end

endmodule
