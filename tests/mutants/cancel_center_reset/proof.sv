// Cancellation unit, center without reset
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
  logic        source;
  logic        matched;
  logic [11:0] tau;
  logic [11:0] nu;
  logic [9:0]  peak_bin;
  logic [3:0]  peak_fraction;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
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
  end

  assign rst_n = rst_n_input & started;

  // Outputs of the unit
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

  outputs_t reference_out;
  outputs_t mutant_out;

  lane_cancel reference (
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

  lane_cancel_mutant mutant (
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

  // Cut multipliers, bound by multiply_equal_16 and multiply_reset: equal operands at the
  // last edge give equal products, and a reset since the last edge gives zero products
  logic same_re;
  logic same_im;
  logic cleared;

  always @(posedge reference.gated_clk) begin
    same_re <= (mutant.u_re.a == reference.u_re.a) && (mutant.u_re.b == reference.u_re.b);
    same_im <= (mutant.u_im.a == reference.u_im.a) && (mutant.u_im.b == reference.u_im.b);
  end

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b1;
    end else begin
      cleared <= 1'b0;
    end
  end

  always @* begin
    if (same_re) begin
      assume (mutant.u_re.partial_high == reference.u_re.partial_high);
      assume (mutant.u_re.partial_low == reference.u_re.partial_low);
    end
    if (same_im) begin
      assume (mutant.u_im.partial_high == reference.u_im.partial_high);
      assume (mutant.u_im.partial_low == reference.u_im.partial_low);
    end
    if (cleared) begin
      assume (reference.u_re.partial_high == 0 && reference.u_re.partial_low == 0);
      assume (reference.u_im.partial_high == 0 && reference.u_im.partial_low == 0);
      assume (mutant.u_re.partial_high == 0 && mutant.u_re.partial_low == 0);
      assume (mutant.u_im.partial_high == 0 && mutant.u_im.partial_low == 0);
    end
  end

  // Start only between passes, with sf_code held through each pass, as the lane checks
  logic       pass_open;
  logic [1:0] pass_sf_code;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
    end else if (start) begin
      pass_open <= 1'b1;
    end else if (reference_out.stream_last) begin
      pass_open <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      pass_sf_code <= sf_code;
    end
  end

  // Judge a start while the clock is low, before the edge that takes it opens the pass
  always @* begin
    if (start && !clk) begin
      assume (!pass_open);
    end
    if (pass_open) begin
      assume (sf_code == pass_sf_code);
    end
  end

  // Run the setup steps one at a time inside the pass, clear of the last pass's writes,
  // as cancel_pass_setup proves
  always @* begin
    if (started) begin
      assume (reference.busy == pass_open);
      assume ((reference.setup & (reference.setup - 4'd1)) == 0);
      if (!pass_open) begin
        assume (reference.setup == 0 && reference.fetch_pipe == 0);
        assume (!reference.reading && reference.write_pipe == 0);
      end
      if (reference.setup != 0) begin
        assume (!reference.reading && reference.write_pipe == 0);
      end
      for (int stage = 0; stage < 3; stage++) begin
        if (reference.fetch_pipe[stage]) begin
          assume ((reference.write_pipe >> (stage + 1)) == 0);
        end
      end
    end
  end

  // Lemmas proved alongside
  `define SAME(name) assert (mutant.name == reference.name)

  // Hold center at the value of its setup step until the pass ends. The mutant's copy keeps
  // whatever it held through a reset, so it may differ only before that step or between passes.
  logic [13:0] center_value;

  assign center_value = reference.is_matched ? reference.rounded_center & reference.position_mask : reference.position;

  always @* begin
    if (reference.busy && reference.setup[1:0] == 0) begin
      assert (reference.center == center_value);
      `SAME(center);
    end
  end

  // Every other register is equal in both copies
  always @* begin
    assert ((same_re && same_im) || cleared);
    `SAME(delta);
    `SAME(gain);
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
    `SAME(center_bin);
    `SAME(read_pipe);
    `SAME(fetch_pipe);
    `SAME(tap_pipe);
    `SAME(p_re);
    `SAME(p_im);
    `SAME(chosen_1);
    `SAME(chosen_2);
    `SAME(write_pipe);
    `SAME(write_word);
    `SAME(u_gate.u_cell.enable_latched);
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_result
    always @* begin
      `SAME(g_lane[lane].data_1);
      `SAME(g_lane[lane].data_2);
      `SAME(element_result[lane]);
    end
  end

endmodule
