// FFT against spectrum A's read data outside its own reads
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic [19:0] any_frequency,
  input logic [63:0] any_window_rdata,
  input logic [63:0] any_a_rdata,
  input logic [63:0] any_other_a_rdata,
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
  logic [63:0] other_a_rdata;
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
    other_a_rdata <= any_other_a_rdata;
    b_rdata <= any_b_rdata;
  end

  assign rst_n = rst_n_input & started;

  // Hold sf_code and send no start while the FFT runs, as the lane checks
  logic [1:0] previous_sf_code;

  always @(posedge clk) begin
    previous_sf_code <= sf_code;
  end

  always @* begin
    if (started && reference.running && !clk) begin
      assume (sf_code == previous_sf_code);
      assume (!start);
    end
  end

  // Outputs of the FFT
  typedef struct packed {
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
  outputs_t other_out;

  // Give the second copy other read data of spectrum A, except three cycles after the FFT
  // itself read A
  logic [2:0]  a_reads;
  logic [63:0] other_rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reads <= '0;
    end else begin
      a_reads <= {a_reads[1:0], reference_out.a_en & ~reference_out.a_write};
    end
  end

  assign other_rdata = a_reads[2] ? a_rdata : other_a_rdata;

  // One dechirp feeds both copies, with its products cut free
  logic        chirp_valid;
  logic [63:0] chirp_word;

  lane_dechirp dechirp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .frequency(frequency),
    .issue(reference_out.chirp_issue),
    .issue_high(reference_out.chirp_high),
    .window_rdata(window_rdata),
    .word_valid(chirp_valid),
    .word(chirp_word)
  );

  lane_fft reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .chirp_valid(chirp_valid),
    .chirp_word(chirp_word),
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

  lane_fft other (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .chirp_valid(chirp_valid),
    .chirp_word(chirp_word),
    .a_rdata(other_rdata),
    .b_rdata(b_rdata),
    .chirp_issue(other_out.chirp_issue),
    .chirp_high(other_out.chirp_high),
    .window_en(other_out.window_en),
    .window_addr(other_out.window_addr),
    .window_read_done(other_out.window_read_done),
    .a_en(other_out.a_en),
    .a_write(other_out.a_write),
    .a_addr(other_out.a_addr),
    .a_wdata(other_out.a_wdata),
    .b_en(other_out.b_en),
    .b_write(other_out.b_write),
    .b_addr(other_out.b_addr),
    .b_wdata(other_out.b_wdata),
    .stream_valid(other_out.stream_valid),
    .stream_last(other_out.stream_last),
    .stream_addr(other_out.stream_addr),
    .stream_data(other_out.stream_data)
  );

  // Compare every output in every step after the first reset
  always @* begin
    if (started) begin
      assert (other_out == reference_out);
    end
  end

  // Write spectrum A only with its enable
  always @* begin
    if (reference_out.a_write) begin
      assert (reference_out.a_en);
    end
  end

  // Take a word of spectrum A only three cycles after reading A, as fft_a_reads proves
  always @* begin
    if (started && reference.word_valid && !reference.first_stage && !reference.stage[0]) begin
      assume (a_reads[2]);
    end
  end

  // Cut multipliers, bound by multiply_equal_17 and multiply_reset: equal operands at the
  // last edge give equal products, and a reset since the last edge gives zero products
  `define PRODUCTS(name) {name.partial_high, name.partial_low}
  `define OPERANDS(name) {name.a, name.b}

  logic [3:0] fft_same;
  logic       fft_cleared;

  always @(posedge reference.gated_clk) begin
    fft_same[0] <= `OPERANDS(other.g_product_wide.u_rc) == `OPERANDS(reference.g_product_wide.u_rc);
    fft_same[1] <= `OPERANDS(other.g_product_wide.u_is) == `OPERANDS(reference.g_product_wide.u_is);
    fft_same[2] <= `OPERANDS(other.g_product_wide.u_rs) == `OPERANDS(reference.g_product_wide.u_rs);
    fft_same[3] <= `OPERANDS(other.g_product_wide.u_ic) == `OPERANDS(reference.g_product_wide.u_ic);
  end

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_cleared <= 1'b1;
    end else begin
      fft_cleared <= 1'b0;
    end
  end

  always @* begin
    if (fft_same[0]) assume (`PRODUCTS(other.g_product_wide.u_rc) == `PRODUCTS(reference.g_product_wide.u_rc));
    if (fft_same[1]) assume (`PRODUCTS(other.g_product_wide.u_is) == `PRODUCTS(reference.g_product_wide.u_is));
    if (fft_same[2]) assume (`PRODUCTS(other.g_product_wide.u_rs) == `PRODUCTS(reference.g_product_wide.u_rs));
    if (fft_same[3]) assume (`PRODUCTS(other.g_product_wide.u_ic) == `PRODUCTS(reference.g_product_wide.u_ic));
    if (fft_cleared) begin
      assume (`PRODUCTS(reference.g_product_wide.u_rc) == 0 && `PRODUCTS(other.g_product_wide.u_rc) == 0);
      assume (`PRODUCTS(reference.g_product_wide.u_is) == 0 && `PRODUCTS(other.g_product_wide.u_is) == 0);
      assume (`PRODUCTS(reference.g_product_wide.u_rs) == 0 && `PRODUCTS(other.g_product_wide.u_rs) == 0);
      assume (`PRODUCTS(reference.g_product_wide.u_ic) == 0 && `PRODUCTS(other.g_product_wide.u_ic) == 0);
    end
  end

  // Lemmas proved alongside: every register is equal in both copies
  `define SAME(name) assert (other.name == reference.name)

  always @* begin
    assert (fft_same == 4'b1111 || fft_cleared);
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
    `SAME(top_delay);
    `SAME(first_top);
    `SAME(first_bottom);
    `SAME(pending_word);
    `SAME(pending_pipe);
    `SAME(u_gate.u_cell.enable_latched);
  end

endmodule
