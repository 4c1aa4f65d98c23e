// Search reads memory data only on its own returns
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic        any_memory,
  input logic        any_stream_valid,
  input logic        any_stream_last,
  input logic [8:0]  any_stream_addr,
  input logic [63:0] any_stream_data,
  input logic [63:0] any_a_rdata,
  input logic [63:0] any_b_rdata,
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
  logic        memory;
  logic        stream_valid;
  logic        stream_last;
  logic [8:0]  stream_addr;
  logic [63:0] stream_data;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic [63:0] free_a_rdata;
  logic [63:0] free_b_rdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    start <= any_start;
    sf_code <= any_sf_code;
    memory <= any_memory;
    stream_valid <= any_stream_valid;
    stream_last <= any_stream_last;
    stream_addr <= any_stream_addr;
    stream_data <= any_stream_data;
    a_rdata <= any_a_rdata;
    b_rdata <= any_b_rdata;
    free_a_rdata <= other_a_rdata;
    free_b_rdata <= other_b_rdata;
  end

  assign rst_n = rst_n_input & started;

  typedef struct packed {
    logic        a_en;
    logic [8:0]  a_addr;
    logic        b_en;
    logic [8:0]  b_addr;
    logic        peak_valid;
    logic [9:0]  peak_bin;
    logic [3:0]  peak_fraction;
    logic [16:0] peak_magnitude;
  } outputs_t;

  outputs_t first_out;
  outputs_t second_out;

  // Track the first copy's reads of each memory to their return
  logic [2:0] a_pipe;
  logic [2:0] b_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pipe <= '0;
      b_pipe <= '0;
    end else begin
      a_pipe <= {a_pipe[1:0], first_out.a_en};
      b_pipe <= {b_pipe[1:0], first_out.b_en};
    end
  end

  // Give the second copy equal data only where the first one asked for it
  logic [63:0] second_a_rdata;
  logic [63:0] second_b_rdata;

  assign second_a_rdata = a_pipe[2] ? a_rdata : free_a_rdata;
  assign second_b_rdata = b_pipe[2] ? b_rdata : free_b_rdata;

  lane_search first (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .memory(memory),
    .stream_valid(stream_valid),
    .stream_last(stream_last),
    .stream_addr(stream_addr),
    .stream_data(stream_data),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .a_en(first_out.a_en),
    .a_addr(first_out.a_addr),
    .b_en(first_out.b_en),
    .b_addr(first_out.b_addr),
    .peak_valid(first_out.peak_valid),
    .peak_bin(first_out.peak_bin),
    .peak_fraction(first_out.peak_fraction),
    .peak_magnitude(first_out.peak_magnitude)
  );

  lane_search second (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .memory(memory),
    .stream_valid(stream_valid),
    .stream_last(stream_last),
    .stream_addr(stream_addr),
    .stream_data(stream_data),
    .a_rdata(second_a_rdata),
    .b_rdata(second_b_rdata),
    .a_en(second_out.a_en),
    .a_addr(second_out.a_addr),
    .b_en(second_out.b_en),
    .b_addr(second_out.b_addr),
    .peak_valid(second_out.peak_valid),
    .peak_bin(second_out.peak_bin),
    .peak_fraction(second_out.peak_fraction),
    .peak_magnitude(second_out.peak_magnitude)
  );

  // Take a word only three cycles after asking that memory for it, as the lane unit test checks
  always @* begin
    if (started && !clk && first.fetching && (first.step == 4'd3 || first.step == 4'd4)) begin
      assume (memory ? b_pipe[2] : a_pipe[2]);
    end
  end

  // Lemmas proved alongside: every register is equal in both copies, and the neighbour stages
  // once they hold a word that was taken
  `define SAME(name) assert (second.name == first.name)

  always @* begin
    assert (first.fetching ? first.step <= 4'd11 : (first.step == 4'd0 || first.step == 4'd12));
    `SAME(step);
    `SAME(fetching);
    `SAME(pipe_valid);
    `SAME(pipe_last);
    `SAME(u_gate.u_cell.enable_latched);
    `SAME(g_lane[0].abs_re);
    `SAME(g_lane[0].abs_im);
    `SAME(g_lane[0].bin_1);
    `SAME(g_lane[1].abs_re);
    `SAME(g_lane[1].abs_im);
    `SAME(g_lane[1].bin_1);
    `SAME(lane_magnitude[0]);
    `SAME(lane_magnitude[1]);
    `SAME(lane_bin[0]);
    `SAME(lane_bin[1]);
    `SAME(candidate_magnitude);
    `SAME(candidate_bin);
    `SAME(peak_magnitude);
    `SAME(peak_bin);
    `SAME(minus_odd);
    `SAME(plus_odd);
    `SAME(minus_magnitude);
    `SAME(remainder);
    `SAME(divisor);
    `SAME(negative);
    `SAME(zero_divisor);
    `SAME(quotient);
    `SAME(peak_valid);
    `SAME(peak_fraction);
    if (first.fetching && (first.step == 4'd4 || first.step == 4'd5)) begin
      `SAME(neighbour_abs_re);
      `SAME(neighbour_abs_im);
    end
    if (first.fetching && (first.step == 4'd5 || first.step == 4'd6)) begin
      `SAME(neighbour_magnitude);
    end
  end

  // Compare every output in every step after the first reset
  always @* begin
    if (started) begin
      assert (second_out == first_out);
    end
  end

endmodule
