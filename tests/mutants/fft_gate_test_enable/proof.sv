// FFT clock gate with its test enable held high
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

  // Hold sf_code while the FFT runs, as the lane unit test checks of the lane
  always @* begin
    if (started && reference.running) begin
      assume (any_sf_code == sf_code);
    end
  end

  // Cut multipliers, bound by multiply_equal_17 and multiply_reset: equal operands at the
  // last edge give equal products, and a reset since the last edge gives zero products
  logic [3:0] same;
  logic       cleared;

  always @(posedge reference.gated_clk) begin
    same[0] <= (mutant.g_product_wide.u_rc.a == reference.g_product_wide.u_rc.a) &&
               (mutant.g_product_wide.u_rc.b == reference.g_product_wide.u_rc.b);
    same[1] <= (mutant.g_product_wide.u_is.a == reference.g_product_wide.u_is.a) &&
               (mutant.g_product_wide.u_is.b == reference.g_product_wide.u_is.b);
    same[2] <= (mutant.g_product_wide.u_rs.a == reference.g_product_wide.u_rs.a) &&
               (mutant.g_product_wide.u_rs.b == reference.g_product_wide.u_rs.b);
    same[3] <= (mutant.g_product_wide.u_ic.a == reference.g_product_wide.u_ic.a) &&
               (mutant.g_product_wide.u_ic.b == reference.g_product_wide.u_ic.b);
  end

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b1;
    end else begin
      cleared <= 1'b0;
    end
  end

  `define PRODUCTS(copy, name) {copy.g_product_wide.name.partial_high, copy.g_product_wide.name.partial_low}

  always @* begin
    if (same[0]) assume (`PRODUCTS(mutant, u_rc) == `PRODUCTS(reference, u_rc));
    if (same[1]) assume (`PRODUCTS(mutant, u_is) == `PRODUCTS(reference, u_is));
    if (same[2]) assume (`PRODUCTS(mutant, u_rs) == `PRODUCTS(reference, u_rs));
    if (same[3]) assume (`PRODUCTS(mutant, u_ic) == `PRODUCTS(reference, u_ic));
    if (cleared) begin
      assume (`PRODUCTS(reference, u_rc) == 0 && `PRODUCTS(reference, u_is) == 0);
      assume (`PRODUCTS(reference, u_rs) == 0 && `PRODUCTS(reference, u_ic) == 0);
      assume (`PRODUCTS(mutant, u_rc) == 0 && `PRODUCTS(mutant, u_is) == 0);
      assume (`PRODUCTS(mutant, u_rs) == 0 && `PRODUCTS(mutant, u_ic) == 0);
    end
  end

  // Compare every output in every step after the first reset
  always @* begin
    if (started) begin
      assert (mutant_out == reference_out);
    end
  end

endmodule
