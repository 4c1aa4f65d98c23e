// FFT second-issue pipe without reset
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic        any_chirp_valid,
  input logic [63:0] any_chirp_word,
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
  logic        chirp_valid;
  logic [63:0] chirp_word;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    start <= any_start;
    sf_code <= any_sf_code;
    chirp_valid <= any_chirp_valid;
    chirp_word <= any_chirp_word;
    a_rdata <= any_a_rdata;
    b_rdata <= any_b_rdata;
  end

  assign rst_n = rst_n_input & started;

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
  outputs_t mutant_out;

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

  lane_fft_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .chirp_valid(chirp_valid),
    .chirp_word(chirp_word),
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

  // Cut multipliers, bound by multiply_equal_17 and multiply_reset: equal operands at the last
  // edge give equal products, and a reset since the last edge gives zero
  `define PRODUCTS(name) {name.partial_high, name.partial_low}
  `define OPERANDS(name) {name.a, name.b}

  logic [3:0] product_same;
  logic       product_cleared;

  always @(posedge reference.gated_clk) begin
    product_same[0] <= `OPERANDS(mutant.g_product_wide.u_rc) == `OPERANDS(reference.g_product_wide.u_rc);
    product_same[1] <= `OPERANDS(mutant.g_product_wide.u_is) == `OPERANDS(reference.g_product_wide.u_is);
    product_same[2] <= `OPERANDS(mutant.g_product_wide.u_rs) == `OPERANDS(reference.g_product_wide.u_rs);
    product_same[3] <= `OPERANDS(mutant.g_product_wide.u_ic) == `OPERANDS(reference.g_product_wide.u_ic);
  end

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_cleared <= 1'b1;
    end else begin
      product_cleared <= 1'b0;
    end
  end

  always @* begin
    if (product_same[0]) assume (`PRODUCTS(mutant.g_product_wide.u_rc) == `PRODUCTS(reference.g_product_wide.u_rc));
    if (product_same[1]) assume (`PRODUCTS(mutant.g_product_wide.u_is) == `PRODUCTS(reference.g_product_wide.u_is));
    if (product_same[2]) assume (`PRODUCTS(mutant.g_product_wide.u_rs) == `PRODUCTS(reference.g_product_wide.u_rs));
    if (product_same[3]) assume (`PRODUCTS(mutant.g_product_wide.u_ic) == `PRODUCTS(reference.g_product_wide.u_ic));
    if (product_cleared) begin
      assume (`PRODUCTS(reference.g_product_wide.u_rc) == 0 && `PRODUCTS(mutant.g_product_wide.u_rc) == 0);
      assume (`PRODUCTS(reference.g_product_wide.u_is) == 0 && `PRODUCTS(mutant.g_product_wide.u_is) == 0);
      assume (`PRODUCTS(reference.g_product_wide.u_rs) == 0 && `PRODUCTS(mutant.g_product_wide.u_rs) == 0);
      assume (`PRODUCTS(reference.g_product_wide.u_ic) == 0 && `PRODUCTS(mutant.g_product_wide.u_ic) == 0);
    end
  end

  // Lemmas proved alongside. The mutant's second_pipe keeps its value from the start of a reset
  // to the first clock edge in it, which loads a first issue that the reset of have_low holds
  // at zero. Every other register is equal in every step.
  `define SAME(name) assert (mutant.name == reference.name)

  always @* begin
    if (started && rst_n) begin
      `SAME(second_pipe);
    end
    if (started) begin
      `SAME(running);
      `SAME(reading);
      `SAME(stage);
      `SAME(read_group);
      `SAME(read_phase);
      `SAME(write_group);
      `SAME(read_pipe);
      `SAME(have_low);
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
      assert (product_same == 4'hf || product_cleared);
    end
  end

endmodule
