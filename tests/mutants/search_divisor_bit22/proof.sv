// Divisor bit 22 stuck at 0 at step 6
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
  input logic [63:0] any_b_rdata
);

  localparam int LANES = mud_pkg::BINS_PER_CYCLE;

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

  outputs_t reference_out;
  outputs_t mutant_out;

  lane_search reference (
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
    .a_en(reference_out.a_en),
    .a_addr(reference_out.a_addr),
    .b_en(reference_out.b_en),
    .b_addr(reference_out.b_addr),
    .peak_valid(reference_out.peak_valid),
    .peak_bin(reference_out.peak_bin),
    .peak_fraction(reference_out.peak_fraction),
    .peak_magnitude(reference_out.peak_magnitude)
  );

  lane_search_mutant mutant (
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
    .a_en(mutant_out.a_en),
    .a_addr(mutant_out.a_addr),
    .b_en(mutant_out.b_en),
    .b_addr(mutant_out.b_addr),
    .peak_valid(mutant_out.peak_valid),
    .peak_bin(mutant_out.peak_bin),
    .peak_fraction(mutant_out.peak_fraction),
    .peak_magnitude(mutant_out.peak_magnitude)
  );

  // Bound neither neighbour above the peak when the fraction is set up (search_neighbour_invariant)
  always @* begin
    if (started && reference.fetching && reference.step == 4'd6) begin
      assume (reference.minus_magnitude <= reference.peak_magnitude);
      assume (reference.neighbour_magnitude <= reference.peak_magnitude);
    end
  end

  // Lemmas proved alongside: every register is equal in both copies
  `define SAME(name) assert (mutant.name == reference.name)

  always @* begin
    if (started) begin
      assert (reference.fetching ? reference.step <= 4'd11 : (reference.step == 4'd0 || reference.step == 4'd12));
      `SAME(step);
      `SAME(fetching);
      `SAME(pipe_valid);
      `SAME(pipe_last);
      `SAME(u_gate.u_cell.enable_latched);
      `SAME(g_lane[0].abs_re);
      `SAME(g_lane[0].abs_im);
      `SAME(g_lane[0].bin_1);
      `SAME(lane_magnitude[0]);
      `SAME(lane_bin[0]);
      `SAME(candidate_magnitude);
      `SAME(candidate_bin);
      `SAME(peak_magnitude);
      `SAME(peak_bin);
      `SAME(minus_odd);
      `SAME(plus_odd);
      `SAME(neighbour_abs_re);
      `SAME(neighbour_abs_im);
      `SAME(neighbour_magnitude);
      `SAME(minus_magnitude);
      `SAME(remainder);
      `SAME(divisor);
      `SAME(negative);
      `SAME(zero_divisor);
      `SAME(quotient);
      `SAME(peak_valid);
      `SAME(peak_fraction);
    end
  end

  if (LANES == 2) begin : g_same_wide
    always @* begin
      if (started) begin
        `SAME(g_lane[1].abs_re);
        `SAME(g_lane[1].abs_im);
        `SAME(g_lane[1].bin_1);
        `SAME(lane_magnitude[1]);
        `SAME(lane_bin[1]);
      end
    end
  end else begin : g_same_narrow
    always @* begin
      if (started) begin
        `SAME(g_input_narrow.second_element);
        `SAME(g_input_narrow.held_element);
        `SAME(g_input_narrow.held_addr);
        `SAME(g_input_narrow.held_last);
      end
    end
  end

  // Compare every output in every step after the first reset
  always @* begin
    if (started) begin
      assert (mutant_out == reference_out);
    end
  end

endmodule
