// FFT reads memory data only on its own returns
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic [63:0] any_chirp_word,
  input logic [63:0] any_a_rdata,
  input logic [63:0] any_b_rdata,
  input logic [63:0] other_chirp_word,
  input logic [63:0] other_a_rdata,
  input logic [63:0] other_b_rdata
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
  logic [63:0] chirp_word;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic [63:0] free_chirp_word;
  logic [63:0] free_a_rdata;
  logic [63:0] free_b_rdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    start <= any_start;
    sf_code <= any_sf_code;
    chirp_word <= any_chirp_word;
    a_rdata <= any_a_rdata;
    b_rdata <= any_b_rdata;
    free_chirp_word <= other_chirp_word;
    free_a_rdata <= other_a_rdata;
    free_b_rdata <= other_b_rdata;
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

  outputs_t first_out;
  outputs_t second_out;

  // Return dechirped words a fixed delay after each issue
  localparam int CHIRP_DELAY = mud_pkg::BINS_PER_CYCLE == 2 ? 5 : 6;

  logic [CHIRP_DELAY-1:0] chirp_pipe;
  logic                   chirp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_pipe <= '0;
    end else begin
      chirp_pipe <= {chirp_pipe[CHIRP_DELAY-2:0], first_out.chirp_issue};
    end
  end

  assign chirp_valid = chirp_pipe[CHIRP_DELAY-1];

  // Track the first copy's reads of each memory to their return
  logic [2:0] a_pipe;
  logic [2:0] b_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pipe <= '0;
      b_pipe <= '0;
    end else begin
      a_pipe <= {a_pipe[1:0], first_out.a_en & ~first_out.a_write};
      b_pipe <= {b_pipe[1:0], first_out.b_en & ~first_out.b_write};
    end
  end

  // Give the second copy equal data only where the first one can use it
  logic [63:0] second_chirp_word;
  logic [63:0] second_a_rdata;
  logic [63:0] second_b_rdata;

  assign second_chirp_word = chirp_valid ? chirp_word : free_chirp_word;
  assign second_a_rdata = a_pipe[2] ? a_rdata : free_a_rdata;
  assign second_b_rdata = b_pipe[2] ? b_rdata : free_b_rdata;

  lane_fft first (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .chirp_valid(chirp_valid),
    .chirp_word(chirp_word),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .chirp_issue(first_out.chirp_issue),
    .chirp_high(first_out.chirp_high),
    .window_en(first_out.window_en),
    .window_addr(first_out.window_addr),
    .window_read_done(first_out.window_read_done),
    .a_en(first_out.a_en),
    .a_write(first_out.a_write),
    .a_addr(first_out.a_addr),
    .a_wdata(first_out.a_wdata),
    .b_en(first_out.b_en),
    .b_write(first_out.b_write),
    .b_addr(first_out.b_addr),
    .b_wdata(first_out.b_wdata),
    .stream_valid(first_out.stream_valid),
    .stream_last(first_out.stream_last),
    .stream_addr(first_out.stream_addr),
    .stream_data(first_out.stream_data)
  );

  lane_fft second (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .chirp_valid(chirp_valid),
    .chirp_word(second_chirp_word),
    .a_rdata(second_a_rdata),
    .b_rdata(second_b_rdata),
    .chirp_issue(second_out.chirp_issue),
    .chirp_high(second_out.chirp_high),
    .window_en(second_out.window_en),
    .window_addr(second_out.window_addr),
    .window_read_done(second_out.window_read_done),
    .a_en(second_out.a_en),
    .a_write(second_out.a_write),
    .a_addr(second_out.a_addr),
    .a_wdata(second_out.a_wdata),
    .b_en(second_out.b_en),
    .b_write(second_out.b_write),
    .b_addr(second_out.b_addr),
    .b_wdata(second_out.b_wdata),
    .stream_valid(second_out.stream_valid),
    .stream_last(second_out.stream_last),
    .stream_addr(second_out.stream_addr),
    .stream_data(second_out.stream_data)
  );

  // Hold sf_code and start no FFT while it runs, as the lane unit test checks of the lane
  always @* begin
    if (started && first.running) begin
      assume (any_sf_code == sf_code);
      assume (!any_start);
    end
  end

  // Take a spectrum word only three cycles after asking that memory for it, as the lane unit
  // test checks of the lane
  always @* begin
    if (started && first.read_pipe[2] && !first.first_stage) begin
      assume (first.stage[0] ? b_pipe[2] : a_pipe[2]);
    end
  end

  // Cut multipliers, bound by multiply_equal_17 and multiply_reset: equal operands at the
  // last edge give equal products, and a reset since the last edge gives zero products
  logic [3:0] same;
  logic       cleared;

  always @(posedge first.gated_clk) begin
    same[0] <= second.g_product_wide.u_rc.a == first.g_product_wide.u_rc.a && second.g_product_wide.u_rc.b == first.g_product_wide.u_rc.b;
    same[1] <= second.g_product_wide.u_is.a == first.g_product_wide.u_is.a && second.g_product_wide.u_is.b == first.g_product_wide.u_is.b;
    same[2] <= second.g_product_wide.u_rs.a == first.g_product_wide.u_rs.a && second.g_product_wide.u_rs.b == first.g_product_wide.u_rs.b;
    same[3] <= second.g_product_wide.u_ic.a == first.g_product_wide.u_ic.a && second.g_product_wide.u_ic.b == first.g_product_wide.u_ic.b;
  end

  always @(posedge first.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b1;
    end else begin
      cleared <= 1'b0;
    end
  end

  `define PRODUCT(unit, index) \
    if (same[index]) begin \
      assume (second.g_product_wide.unit.partial_high == first.g_product_wide.unit.partial_high); \
      assume (second.g_product_wide.unit.partial_low == first.g_product_wide.unit.partial_low); \
    end \
    if (cleared) begin \
      assume (first.g_product_wide.unit.partial_high == 0 && first.g_product_wide.unit.partial_low == 0); \
      assume (second.g_product_wide.unit.partial_high == 0 && second.g_product_wide.unit.partial_low == 0); \
    end

  always @* begin
    `PRODUCT(u_rc, 0)
    `PRODUCT(u_is, 1)
    `PRODUCT(u_rs, 2)
    `PRODUCT(u_ic, 3)
  end

  // Lemmas proved alongside: every register is equal in both copies
  `define SAME(name) assert (second.name == first.name)

  always @* begin
    assert (same == 4'hf || cleared);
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
    `SAME(u_gate.u_cell.enable_latched);
    `SAME(low_word);
    `SAME(high_word);
    `SAME(u_twiddle.cosine);
    `SAME(u_twiddle.sine);
    `SAME(u_twiddle.cosine_address);
    `SAME(u_twiddle.cosine_negate);
    `SAME(u_twiddle.sine_address);
    `SAME(u_twiddle.sine_negate);
    `SAME(top);
    `SAME(diff_re);
    `SAME(diff_im);
    `SAME(butterfly_pipe);
    `SAME(butterfly_second);
    `SAME(bottom_re);
    `SAME(bottom_im);
    `SAME(top_delay);
    `SAME(first_top);
    `SAME(first_bottom);
    `SAME(pending_word);
    `SAME(pending_pipe);
  end

  // Compare every output in every step after the first reset
  always @* begin
    if (started) begin
      assert (second_out == first_out);
    end
  end

endmodule
