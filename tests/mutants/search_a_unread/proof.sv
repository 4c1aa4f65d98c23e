// Search against spectrum A's read data outside its own reads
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
  logic        memory;
  logic        stream_valid;
  logic        stream_last;
  logic [8:0]  stream_addr;
  logic [63:0] stream_data;
  logic [63:0] a_rdata;
  logic [63:0] other_a_rdata;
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
    other_a_rdata <= any_other_a_rdata;
    b_rdata <= any_b_rdata;
  end

  assign rst_n = rst_n_input & started;

  // Outputs of the unit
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
  outputs_t other_out;

  // Give the second copy other read data of spectrum A, except three cycles after the
  // search itself read A
  logic [2:0]  a_reads;
  logic [63:0] other_rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reads <= '0;
    end else begin
      a_reads <= {a_reads[1:0], reference_out.a_en};
    end
  end

  assign other_rdata = a_reads[2] ? a_rdata : other_a_rdata;

  // Hold the memory choice while the search fetches, as the lane checks
  logic previous_fetching;
  logic previous_memory;

  always @(posedge clk) begin
    previous_fetching <= rst_n && reference.fetching;
    previous_memory <= memory;
  end

  always @* begin
    if (started && previous_fetching) begin
      assume (memory == previous_memory);
    end
  end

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

  lane_search other (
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
    .a_rdata(other_rdata),
    .b_rdata(b_rdata),
    .a_en(other_out.a_en),
    .a_addr(other_out.a_addr),
    .b_en(other_out.b_en),
    .b_addr(other_out.b_addr),
    .peak_valid(other_out.peak_valid),
    .peak_bin(other_out.peak_bin),
    .peak_fraction(other_out.peak_fraction),
    .peak_magnitude(other_out.peak_magnitude)
  );

  // Compare every output in every step after the first reset
  always @* begin
    if (started) begin
      assert (other_out == reference_out);
    end
  end

  // Lemmas proved alongside
  `define SAME(name) assert (other.name == reference.name)

  // Mark the fetched word equal in both copies, or unused because the search reads B, and
  // carry the mark down the neighbour's magnitude stages
  logic word_same;
  logic abs_same;
  logic magnitude_same;

  assign word_same = memory || a_reads[2];

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_same <= 1'b1;
      magnitude_same <= 1'b1;
    end else begin
      abs_same <= word_same;
      magnitude_same <= abs_same;
    end
  end

  // Step through the fetch only while fetching, with the reads of steps 0 and 1 behind it
  always @* begin
    if (!reference.fetching) begin
      assert (reference.step == 4'd0 || reference.step == 4'd12);
    end else begin
      assert (reference.step <= 4'd11);
    end
    if (reference.fetching && !memory) begin
      if (reference.step == 4'd1) begin
        assert (a_reads[0]);
      end
      if (reference.step == 4'd2) begin
        assert (a_reads[1:0] == 2'b11);
      end
      if (reference.step == 4'd3) begin
        assert (a_reads[2:1] == 2'b11);
      end
      if (reference.step == 4'd4) begin
        assert (a_reads[2]);
      end
    end
    if (reference.fetching && (reference.step == 4'd4 || reference.step == 4'd5)) begin
      assert (abs_same);
    end
    if (reference.fetching && (reference.step == 4'd5 || reference.step == 4'd6)) begin
      assert (magnitude_same);
    end
  end

  // Registers fed by the fetched word are equal once marked, every other one always
  always @* begin
    if (abs_same) begin
      `SAME(neighbour_abs_re);
      `SAME(neighbour_abs_im);
    end
    if (magnitude_same) begin
      `SAME(neighbour_magnitude);
    end
    `SAME(step);
    `SAME(fetching);
    `SAME(pipe_valid);
    `SAME(pipe_last);
    `SAME(candidate_magnitude);
    `SAME(candidate_bin);
    `SAME(peak_magnitude);
    `SAME(peak_bin);
    `SAME(peak_valid);
    `SAME(peak_fraction);
    `SAME(minus_odd);
    `SAME(plus_odd);
    `SAME(minus_magnitude);
    `SAME(remainder);
    `SAME(divisor);
    `SAME(negative);
    `SAME(zero_divisor);
    `SAME(quotient);
    `SAME(u_gate.u_cell.enable_latched);
  end

  for (genvar lane = 0; lane < mud_pkg::BINS_PER_CYCLE; lane++) begin : g_stream
    always @* begin
      `SAME(g_lane[lane].abs_re);
      `SAME(g_lane[lane].abs_im);
      `SAME(g_lane[lane].bin_1);
      `SAME(lane_magnitude[lane]);
      `SAME(lane_bin[lane]);
    end
  end

  if (mud_pkg::BINS_PER_CYCLE == 1) begin : g_narrow
    always @* begin
      `SAME(g_input_narrow.second_element);
      `SAME(g_input_narrow.held_element);
      `SAME(g_input_narrow.held_addr);
      `SAME(g_input_narrow.held_last);
    end
  end

endmodule
