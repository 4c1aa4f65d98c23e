// FFT window enable in every stage
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic [19:0] any_frequency,
  input logic [63:0] any_window_rdata,
  input logic [63:0] any_mutant_window_rdata,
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
  logic [63:0] mutant_window_rdata;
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
    mutant_window_rdata <= any_mutant_window_rdata;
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
    .window_rdata(mutant_window_rdata),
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

  // Hold sf_code and start no FFT while it runs, as the lane unit test checks of the lane
  always @* begin
    if (started && reference.running) begin
      assume (any_sf_code == sf_code);
      assume (!any_start);
    end
  end

  // Keep the issues of the last six cycles, the dechirp's delay
  logic [5:0] issue_history;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[4:0], reference.issue_any};
    end
  end

  // Run the FFT while a read, word, butterfly or write is in flight, as the lane unit test checks
  always @* begin
    if (started && (reference.reading || issue_history != 0 || reference.read_pipe != 0 ||
                    reference_dechirp.valid_pipe != 0 || reference.word_valid || reference.second_pipe != 0 ||
                    reference.butterfly_pipe != 0 || reference.pending_pipe != 0)) begin
      assume (reference.running);
    end
  end

  // Return the same window word to both copies for a read of the first stage. Both memories
  // hold the same words, because only the intake writes them, and the lane unit test checks
  // that the intake never writes in a cycle in which the FFT reads. The read data register of
  // the lane's memory shows the word three cycles after the FFT's request, in the low phase
  // before the edge at which the dechirp takes it.
  always @* begin
    if (!clk && reference_dechirp.valid_pipe[2]) begin
      assume (mutant_window_rdata == window_rdata);
    end
  end

  // Compare every output that leaves the set. The mutant's window_en is also high in later
  // stages, where its address is zero and the window read data goes only to the dechirp.
  outputs_t reference_masked;
  outputs_t mutant_masked;

  always @* begin
    reference_masked = reference_out;
    mutant_masked = mutant_out;
    reference_masked.word_valid = 1'b0;
    reference_masked.word = '0;
    reference_masked.chirp_issue = 1'b0;
    reference_masked.chirp_high = 1'b0;
    reference_masked.window_en = 1'b0;
    mutant_masked.word_valid = 1'b0;
    mutant_masked.word = '0;
    mutant_masked.chirp_issue = 1'b0;
    mutant_masked.chirp_high = 1'b0;
    mutant_masked.window_en = 1'b0;
  end

  always @* begin
    if (started) begin
      assert (mutant_masked == reference_masked);
      assert (mutant_out.window_en == (reference_out.window_en || reference.issue_any));
      if (mutant_out.window_en && !reference_out.window_en) begin
        assert (mutant_out.window_addr == 0);
      end
    end
  end

  // Cut multipliers, bound by multiply_equal_16, multiply_equal_17 and multiply_reset. Products
  // load at their own copy's gated edges: they are equal after a common edge with equal
  // operands until either copy loads again, and zero from a reset until the copy's next edge.
  `define PRODUCTS(name) {name.partial_high, name.partial_low}
  `define OPERANDS(name) {name.a, name.b}

  logic fft_tick;
  logic mutant_fft_tick;
  logic dechirp_tick;
  logic mutant_dechirp_tick;

  assign fft_tick = reference.u_gate.u_cell.enable_latched;
  assign mutant_fft_tick = mutant.u_gate.u_cell.enable_latched;
  assign dechirp_tick = reference_dechirp.u_gate.u_cell.enable_latched;
  assign mutant_dechirp_tick = mutant_dechirp.u_gate.u_cell.enable_latched;

  logic [3:0] fft_same;
  logic [7:0] dechirp_same;
  logic       fft_cleared;
  logic       mutant_fft_cleared;
  logic       dechirp_cleared;
  logic       mutant_dechirp_cleared;

  always @(posedge clk) begin
    if (fft_tick && mutant_fft_tick) begin
      fft_same[0] <= `OPERANDS(mutant.g_product_wide.u_rc) == `OPERANDS(reference.g_product_wide.u_rc);
    end else if (fft_tick || mutant_fft_tick) begin
      fft_same[0] <= 1'b0;
    end
    if (fft_tick && mutant_fft_tick) begin
      fft_same[1] <= `OPERANDS(mutant.g_product_wide.u_is) == `OPERANDS(reference.g_product_wide.u_is);
    end else if (fft_tick || mutant_fft_tick) begin
      fft_same[1] <= 1'b0;
    end
    if (fft_tick && mutant_fft_tick) begin
      fft_same[2] <= `OPERANDS(mutant.g_product_wide.u_rs) == `OPERANDS(reference.g_product_wide.u_rs);
    end else if (fft_tick || mutant_fft_tick) begin
      fft_same[2] <= 1'b0;
    end
    if (fft_tick && mutant_fft_tick) begin
      fft_same[3] <= `OPERANDS(mutant.g_product_wide.u_ic) == `OPERANDS(reference.g_product_wide.u_ic);
    end else if (fft_tick || mutant_fft_tick) begin
      fft_same[3] <= 1'b0;
    end
    if (dechirp_tick && mutant_dechirp_tick) begin
      dechirp_same[0] <= `OPERANDS(mutant_dechirp.g_lane[0].u_ic) == `OPERANDS(reference_dechirp.g_lane[0].u_ic);
    end else if (dechirp_tick || mutant_dechirp_tick) begin
      dechirp_same[0] <= 1'b0;
    end
    if (dechirp_tick && mutant_dechirp_tick) begin
      dechirp_same[1] <= `OPERANDS(mutant_dechirp.g_lane[0].u_qs) == `OPERANDS(reference_dechirp.g_lane[0].u_qs);
    end else if (dechirp_tick || mutant_dechirp_tick) begin
      dechirp_same[1] <= 1'b0;
    end
    if (dechirp_tick && mutant_dechirp_tick) begin
      dechirp_same[2] <= `OPERANDS(mutant_dechirp.g_lane[0].u_is) == `OPERANDS(reference_dechirp.g_lane[0].u_is);
    end else if (dechirp_tick || mutant_dechirp_tick) begin
      dechirp_same[2] <= 1'b0;
    end
    if (dechirp_tick && mutant_dechirp_tick) begin
      dechirp_same[3] <= `OPERANDS(mutant_dechirp.g_lane[0].u_qc) == `OPERANDS(reference_dechirp.g_lane[0].u_qc);
    end else if (dechirp_tick || mutant_dechirp_tick) begin
      dechirp_same[3] <= 1'b0;
    end
    if (dechirp_tick && mutant_dechirp_tick) begin
      dechirp_same[4] <= `OPERANDS(mutant_dechirp.g_lane[1].u_ic) == `OPERANDS(reference_dechirp.g_lane[1].u_ic);
    end else if (dechirp_tick || mutant_dechirp_tick) begin
      dechirp_same[4] <= 1'b0;
    end
    if (dechirp_tick && mutant_dechirp_tick) begin
      dechirp_same[5] <= `OPERANDS(mutant_dechirp.g_lane[1].u_qs) == `OPERANDS(reference_dechirp.g_lane[1].u_qs);
    end else if (dechirp_tick || mutant_dechirp_tick) begin
      dechirp_same[5] <= 1'b0;
    end
    if (dechirp_tick && mutant_dechirp_tick) begin
      dechirp_same[6] <= `OPERANDS(mutant_dechirp.g_lane[1].u_is) == `OPERANDS(reference_dechirp.g_lane[1].u_is);
    end else if (dechirp_tick || mutant_dechirp_tick) begin
      dechirp_same[6] <= 1'b0;
    end
    if (dechirp_tick && mutant_dechirp_tick) begin
      dechirp_same[7] <= `OPERANDS(mutant_dechirp.g_lane[1].u_qc) == `OPERANDS(reference_dechirp.g_lane[1].u_qc);
    end else if (dechirp_tick || mutant_dechirp_tick) begin
      dechirp_same[7] <= 1'b0;
    end
  end

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_cleared <= 1'b1;
    end else begin
      fft_cleared <= 1'b0;
    end
  end

  always @(posedge mutant.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_fft_cleared <= 1'b1;
    end else begin
      mutant_fft_cleared <= 1'b0;
    end
  end

  always @(posedge reference_dechirp.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dechirp_cleared <= 1'b1;
    end else begin
      dechirp_cleared <= 1'b0;
    end
  end

  always @(posedge mutant_dechirp.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_dechirp_cleared <= 1'b1;
    end else begin
      mutant_dechirp_cleared <= 1'b0;
    end
  end

  always @* begin
    if (fft_same[0]) assume (`PRODUCTS(mutant.g_product_wide.u_rc) == `PRODUCTS(reference.g_product_wide.u_rc));
    if (fft_same[1]) assume (`PRODUCTS(mutant.g_product_wide.u_is) == `PRODUCTS(reference.g_product_wide.u_is));
    if (fft_same[2]) assume (`PRODUCTS(mutant.g_product_wide.u_rs) == `PRODUCTS(reference.g_product_wide.u_rs));
    if (fft_same[3]) assume (`PRODUCTS(mutant.g_product_wide.u_ic) == `PRODUCTS(reference.g_product_wide.u_ic));
    if (dechirp_same[0]) assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_ic) == `PRODUCTS(reference_dechirp.g_lane[0].u_ic));
    if (dechirp_same[1]) assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_qs) == `PRODUCTS(reference_dechirp.g_lane[0].u_qs));
    if (dechirp_same[2]) assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_is) == `PRODUCTS(reference_dechirp.g_lane[0].u_is));
    if (dechirp_same[3]) assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_qc) == `PRODUCTS(reference_dechirp.g_lane[0].u_qc));
    if (dechirp_same[4]) assume (`PRODUCTS(mutant_dechirp.g_lane[1].u_ic) == `PRODUCTS(reference_dechirp.g_lane[1].u_ic));
    if (dechirp_same[5]) assume (`PRODUCTS(mutant_dechirp.g_lane[1].u_qs) == `PRODUCTS(reference_dechirp.g_lane[1].u_qs));
    if (dechirp_same[6]) assume (`PRODUCTS(mutant_dechirp.g_lane[1].u_is) == `PRODUCTS(reference_dechirp.g_lane[1].u_is));
    if (dechirp_same[7]) assume (`PRODUCTS(mutant_dechirp.g_lane[1].u_qc) == `PRODUCTS(reference_dechirp.g_lane[1].u_qc));
    if (fft_cleared) begin
      assume (`PRODUCTS(reference.g_product_wide.u_rc) == 0);
      assume (`PRODUCTS(reference.g_product_wide.u_is) == 0);
      assume (`PRODUCTS(reference.g_product_wide.u_rs) == 0);
      assume (`PRODUCTS(reference.g_product_wide.u_ic) == 0);
    end
    if (mutant_fft_cleared) begin
      assume (`PRODUCTS(mutant.g_product_wide.u_rc) == 0);
      assume (`PRODUCTS(mutant.g_product_wide.u_is) == 0);
      assume (`PRODUCTS(mutant.g_product_wide.u_rs) == 0);
      assume (`PRODUCTS(mutant.g_product_wide.u_ic) == 0);
    end
    if (dechirp_cleared) begin
      assume (`PRODUCTS(reference_dechirp.g_lane[0].u_ic) == 0);
      assume (`PRODUCTS(reference_dechirp.g_lane[0].u_qs) == 0);
      assume (`PRODUCTS(reference_dechirp.g_lane[0].u_is) == 0);
      assume (`PRODUCTS(reference_dechirp.g_lane[0].u_qc) == 0);
      assume (`PRODUCTS(reference_dechirp.g_lane[1].u_ic) == 0);
      assume (`PRODUCTS(reference_dechirp.g_lane[1].u_qs) == 0);
      assume (`PRODUCTS(reference_dechirp.g_lane[1].u_is) == 0);
      assume (`PRODUCTS(reference_dechirp.g_lane[1].u_qc) == 0);
    end
    if (mutant_dechirp_cleared) begin
      assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_ic) == 0);
      assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_qs) == 0);
      assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_is) == 0);
      assume (`PRODUCTS(mutant_dechirp.g_lane[0].u_qc) == 0);
      assume (`PRODUCTS(mutant_dechirp.g_lane[1].u_ic) == 0);
      assume (`PRODUCTS(mutant_dechirp.g_lane[1].u_qs) == 0);
      assume (`PRODUCTS(mutant_dechirp.g_lane[1].u_is) == 0);
      assume (`PRODUCTS(mutant_dechirp.g_lane[1].u_qc) == 0);
    end
  end

  // Lemmas proved alongside
  `define SAME(name) assert (mutant.name == reference.name)
  `define SAME_DECHIRP(name) assert (mutant_dechirp.name == reference_dechirp.name)

  // The FFT's registers are equal in both copies, and so are its products after a reset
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
    `SAME(bottom_re);
    `SAME(bottom_im);
    `SAME(top_delay[0]);
    `SAME(top_delay[1]);
    `SAME(first_top);
    `SAME(first_bottom);
    `SAME(pending_word);
    `SAME(pending_pipe);
    `SAME(u_gate.u_cell.enable_latched);
    assert (fft_same == 4'hf || (fft_cleared && mutant_fft_cleared));
    assert (fft_cleared == mutant_fft_cleared);
  end

  // The mutant's dechirp takes every issue, the unmutated one those of the first stage. The FFT
  // comes back to the first stage only through a start or a reset.
  always @* begin
    if (reference.running) begin
      assert (reference.stage >= 4'd1 && reference.stage <= reference.sf);
    end
    assert (mutant_dechirp.valid_pipe == issue_history);
    assert ((reference_dechirp.valid_pipe & ~mutant_dechirp.valid_pipe) == 0);
  end

  // In the first stage both dechirps hold the same accumulators and take the same issues
  always @* begin
    if (reference.first_stage) begin
      `SAME_DECHIRP(valid_pipe);
      `SAME_DECHIRP(phase_even);
      `SAME_DECHIRP(phase_odd);
      `SAME_DECHIRP(step_even);
      `SAME_DECHIRP(step_odd);
      `SAME_DECHIRP(step_increment);
      `SAME_DECHIRP(half_offset);
      if (rst_n) begin
        `SAME_DECHIRP(u_gate.u_cell.enable_latched);
      end
    end
  end

  // Each stage of the dechirp's pipeline is equal while it carries a word of the first stage
  always @* begin
    if (reference_dechirp.valid_pipe[0]) begin
      `SAME_DECHIRP(g_lane[0].index);
      `SAME_DECHIRP(g_lane[1].index);
    end
    if (reference_dechirp.valid_pipe[1]) begin
      `SAME_DECHIRP(g_lane[0].u_sine.cosine_address);
      `SAME_DECHIRP(g_lane[0].u_sine.cosine_negate);
      `SAME_DECHIRP(g_lane[0].u_sine.sine_address);
      `SAME_DECHIRP(g_lane[0].u_sine.sine_negate);
      `SAME_DECHIRP(g_lane[1].u_sine.cosine_address);
      `SAME_DECHIRP(g_lane[1].u_sine.cosine_negate);
      `SAME_DECHIRP(g_lane[1].u_sine.sine_address);
      `SAME_DECHIRP(g_lane[1].u_sine.sine_negate);
    end
    if (reference_dechirp.valid_pipe[2]) begin
      `SAME_DECHIRP(g_lane[0].u_sine.cosine);
      `SAME_DECHIRP(g_lane[0].u_sine.sine);
      `SAME_DECHIRP(g_lane[1].u_sine.cosine);
      `SAME_DECHIRP(g_lane[1].u_sine.sine);
    end
    if (reference_dechirp.valid_pipe[3]) begin
      assert (dechirp_same == 8'hff || (dechirp_cleared && mutant_dechirp_cleared));
    end
    if (reference_dechirp.valid_pipe[4]) begin
      `SAME_DECHIRP(result_re[0]);
      `SAME_DECHIRP(result_re[1]);
      `SAME_DECHIRP(result_im[0]);
      `SAME_DECHIRP(result_im[1]);
    end
  end

endmodule
