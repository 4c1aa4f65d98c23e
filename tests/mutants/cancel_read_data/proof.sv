// Cancellation reads memory data only on its own returns
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic        any_source,
  input logic        any_matched,
  input logic [11:0] any_tau,
  input logic [11:0] any_nu,
  input logic [9:0]  any_peak_bin,
  input logic [3:0]  any_peak_fraction,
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
  logic        source;
  logic        matched;
  logic [11:0] tau;
  logic [11:0] nu;
  logic [9:0]  peak_bin;
  logic [3:0]  peak_fraction;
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
    source <= any_source;
    matched <= any_matched;
    tau <= any_tau;
    nu <= any_nu;
    peak_bin <= any_peak_bin;
    peak_fraction <= any_peak_fraction;
    a_rdata <= any_a_rdata;
    b_rdata <= any_b_rdata;
    free_a_rdata <= other_a_rdata;
    free_b_rdata <= other_b_rdata;
  end

  assign rst_n = rst_n_input & started;

  typedef struct packed {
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

  // Give the second copy equal data only where the first one asked for it
  logic [63:0] second_a_rdata;
  logic [63:0] second_b_rdata;

  assign second_a_rdata = a_pipe[2] ? a_rdata : free_a_rdata;
  assign second_b_rdata = b_pipe[2] ? b_rdata : free_b_rdata;

  lane_cancel first (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .source(source),
    .matched(matched),
    .tau(tau),
    .nu(nu),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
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

  lane_cancel second (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .source(source),
    .matched(matched),
    .tau(tau),
    .nu(nu),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .a_rdata(second_a_rdata),
    .b_rdata(second_b_rdata),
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

  // Take a word only three cycles after asking that memory for it, start no pass while one is
  // busy, and hold sf_code through a pass, as the lane unit test checks
  always @* begin
    if (started && (first.fetch_pipe[2] || first.read_pipe[2])) begin
      assume (first.source_b ? b_pipe[2] : a_pipe[2]);
    end
    if (started && first.busy) begin
      assume (!any_start);
      assume (any_sf_code == sf_code);
    end
    if (started && (first.fetch_pipe != '0 || first.read_pipe != '0 || first.write_pipe != '0)) begin
      assume (first.busy);
    end
  end

  // Cut multipliers, bound by multiply_equal_16 and multiply_reset: equal operands at the
  // last edge give equal products, and a reset since the last edge gives zero products
  logic same_re;
  logic same_im;
  logic cleared;

  always @(posedge first.gated_clk) begin
    same_re <= (second.u_re.a == first.u_re.a) && (second.u_re.b == first.u_re.b);
    same_im <= (second.u_im.a == first.u_im.a) && (second.u_im.b == first.u_im.b);
  end

  always @(posedge first.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b1;
    end else begin
      cleared <= 1'b0;
    end
  end

  always @* begin
    if (same_re) begin
      assume (second.u_re.partial_high == first.u_re.partial_high);
      assume (second.u_re.partial_low == first.u_re.partial_low);
    end
    if (same_im) begin
      assume (second.u_im.partial_high == first.u_im.partial_high);
      assume (second.u_im.partial_low == first.u_im.partial_low);
    end
    if (cleared) begin
      assume (first.u_re.partial_high == 0 && first.u_re.partial_low == 0);
      assume (first.u_im.partial_high == 0 && first.u_im.partial_low == 0);
      assume (second.u_re.partial_high == 0 && second.u_re.partial_low == 0);
      assume (second.u_im.partial_high == 0 && second.u_im.partial_low == 0);
    end
  end

  // Lemmas proved alongside: every register is equal in both copies, and the element stages
  // once they hold a word that was taken
  `define SAME(name) assert (second.name == first.name)

  always @* begin
    assert ((same_re && same_im) || cleared);
    assert (first.write_pipe[3:0] == first.read_pipe);
    `SAME(setup);
    `SAME(busy);
    `SAME(reading);
    `SAME(read_word);
    `SAME(read_phase);
    `SAME(source_b);
    `SAME(is_matched);
    `SAME(position);
    `SAME(residue);
    `SAME(fine_center);
    `SAME(center);
    `SAME(center_bin);
    `SAME(delta);
    `SAME(read_pipe);
    `SAME(fetch_pipe);
    `SAME(tap_pipe);
    `SAME(p_re);
    `SAME(p_im);
    `SAME(gain);
    `SAME(chosen_1);
    `SAME(chosen_2);
    `SAME(write_pipe);
    `SAME(write_word);
    `SAME(u_gate.u_cell.enable_latched);
    if (first.read_pipe[3]) begin
      `SAME(g_lane[0].data_1);
      `SAME(g_lane[1].data_1);
    end
    if (first.write_pipe[4]) begin
      `SAME(g_lane[0].data_2);
      `SAME(g_lane[1].data_2);
    end
    if (first.write_pipe[5]) begin
      `SAME(element_result[0]);
      `SAME(element_result[1]);
    end
  end

  // Compare every output in every step after the first reset
  always @* begin
    if (started) begin
      assert (second_out == first_out);
    end
  end

endmodule
