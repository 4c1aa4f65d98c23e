// Search with the cancellation's stream valid stuck at 1
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic        any_memory,
  input logic        any_fft_valid,
  input logic        any_cancel_valid,
  input logic        any_stream_last,
  input logic [8:0]  any_stream_addr,
  input logic [63:0] any_stream_data,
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
  logic        memory;
  logic        fft_valid;
  logic        cancel_valid;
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
    fft_valid <= any_fft_valid;
    cancel_valid <= any_cancel_valid;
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
    logic [3:0]  peak_fraction;
    logic [16:0] peak_magnitude;
  } outputs_t;

  outputs_t   reference_out;
  outputs_t   mutant_out;
  logic [9:0] reference_bin;
  logic [9:0] mutant_bin;

  // Merge the units' valids as mud_lane does, and as its patched copy does
  logic stream_valid;

  assign stream_valid = fft_valid | cancel_valid;

  lane_search reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .memory(memory),
    .stream_valid(fft_valid | cancel_valid),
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
    .peak_bin(reference_bin),
    .peak_fraction(reference_out.peak_fraction),
    .peak_magnitude(reference_out.peak_magnitude)
  );

  lane_search mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .memory(memory),
    .stream_valid(fft_valid | 1'b1),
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
    .peak_bin(mutant_bin),
    .peak_fraction(mutant_out.peak_fraction),
    .peak_magnitude(mutant_out.peak_magnitude)
  );

  // Keep the stream zero between beats, as the lane unit test checks
  always @* begin
    if (!(any_fft_valid || any_cancel_valid)) begin
      assume (!any_stream_last && any_stream_addr == '0 && any_stream_data == '0);
    end
  end

  // Send word 0 of a pass before its last beat, as the lane unit test checks
  logic seen_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_first <= 1'b0;
    end else if (start) begin
      seen_first <= 1'b0;
    end else if (stream_valid && stream_addr == '0) begin
      seen_first <= 1'b1;
    end
  end

  // Judge the beat while the clock is low, before the edge that takes it
  always @* begin
    if (started && rst_n && !clk && stream_valid && stream_last) begin
      assume (seen_first);
    end
  end

  // Start nothing while the search fetches or has beats in its pipeline, send no beat while it
  // fetches, and send no beat with a start, as the lane unit test checks
  always @* begin
    if (started && rst_n && !clk && reference.fetching) begin
      assume (!start && !stream_valid);
    end
    if (started && rst_n && !clk && reference.pipe_valid != '0) begin
      assume (!start);
    end
    if (started && rst_n && !clk && start) begin
      assume (!stream_valid);
    end
  end

  // A pass is open from its start, or a reset, until its last candidate has been taken
  logic open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b1;
    end else if (start) begin
      open <= 1'b1;
    end else if (reference.pipe_valid[2] && reference.pipe_last[2]) begin
      open <= 1'b0;
    end
  end

  // Follow each beat's word address through the reference's magnitude stages, and mark word 0
  // of the pass once its candidate has been taken
  logic [8:0] beat_addr [3];
  logic [2:0] first_word;
  logic       first_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_addr[0] <= '0;
      beat_addr[1] <= '0;
      beat_addr[2] <= '0;
      first_taken <= 1'b0;
    end else begin
      beat_addr[0] <= stream_addr;
      beat_addr[1] <= beat_addr[0];
      beat_addr[2] <= beat_addr[1];
      if (start) begin
        first_taken <= 1'b0;
      end else if (reference.pipe_valid[2] && beat_addr[2] == '0) begin
        first_taken <= 1'b1;
      end
    end
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_first_word
    assign first_word[stage] = reference.pipe_valid[stage] && beat_addr[stage] == '0;
  end

  // Lemmas proved alongside
  `define SAME(name) assert (mutant.name == reference.name)

  always @* begin
    if (started) begin
      // Sequencer, peak magnitude and fraction stages are equal
      assert (reference.fetching ? reference.step <= 4'd11 : (reference.step == 4'd0 || reference.step == 4'd12));
      `SAME(step);
      `SAME(fetching);
      `SAME(pipe_last);
      assert ((reference.pipe_last & ~reference.pipe_valid) == '0);
      `SAME(peak_magnitude);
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
      if (reference.fetching && (reference.step == 4'd4 || reference.step == 4'd5)) begin
        `SAME(neighbour_abs_re);
        `SAME(neighbour_abs_im);
      end
      if (reference.fetching && (reference.step == 4'd5 || reference.step == 4'd6)) begin
        `SAME(neighbour_magnitude);
      end

      // The mutant's gate is always open and its stages hold a zero candidate at bin 0 where
      // the reference has no beat
      assert (mutant.u_gate.u_cell.enable_latched);
      assert ((mutant.pipe_valid | reference.pipe_valid) == mutant.pipe_valid);
      if (reference.pipe_valid[0]) begin
        `SAME(g_lane[0].abs_re);
        `SAME(g_lane[0].abs_im);
        `SAME(g_lane[0].bin_1);
        `SAME(g_lane[1].abs_re);
        `SAME(g_lane[1].abs_im);
        `SAME(g_lane[1].bin_1);
      end else begin
        assert (mutant.g_lane[0].abs_re == 0 && mutant.g_lane[0].abs_im == 0 && mutant.g_lane[0].bin_1 == 0);
        assert (mutant.g_lane[1].abs_re == 0 && mutant.g_lane[1].abs_im == 0);
      end
      if (reference.pipe_valid[1]) begin
        `SAME(lane_magnitude[0]);
        `SAME(lane_magnitude[1]);
        `SAME(lane_bin[0]);
        `SAME(lane_bin[1]);
      end else begin
        assert (mutant.lane_magnitude[0] == 0 && mutant.lane_magnitude[1] == 0 && mutant.lane_bin[0] == 0);
      end
      if (reference.pipe_valid[2]) begin
        `SAME(candidate_magnitude);
        `SAME(candidate_bin);
      end else begin
        assert (mutant.candidate_magnitude == 0 && mutant.candidate_bin == 0);
      end

      // Word 0 of a pass puts bin 0, or a larger magnitude, into the reference's stages
      if (first_word[0]) begin
        assert (reference.g_lane[0].bin_1 == 0);
      end
      if (first_word[1]) begin
        assert (reference.lane_bin[0] == 0);
      end
      if (first_word[2]) begin
        assert (reference.candidate_bin == 0 || reference.candidate_magnitude != 0);
      end
      if (seen_first) begin
        assert (first_taken || first_word != 0);
      end
      for (int stage = 0; stage < 3; stage++) begin
        if (reference.pipe_valid[stage] && reference.pipe_last[stage]) begin
          assert (first_taken || (first_word >> (stage + 1)) != 0);
        end
      end
      if (first_taken) begin
        assert (reference.peak_magnitude != 0 || reference.peak_bin == 0);
      end

      // A pass is taken only after its word 0, and nothing opens one while the search fetches
      if (!open) begin
        assert (first_taken);
      end
      if (reference.fetching) begin
        assert (!open);
      end
      if (open) begin
        assert (mutant_bin == reference_bin || (reference.peak_magnitude == 0 && mutant_bin == 0));
      end
    end
  end

  // Compare every output in every step after the first reset, and peak_bin once the pass is taken
  always @* begin
    if (started) begin
      assert (mutant_out == reference_out);
      if (!open) begin
        assert (mutant_bin == reference_bin);
      end
    end
  end

endmodule
