// Cancellation unit with its clock gate always open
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

  // Start a pass only when the last one is over, and keep nothing in flight between passes,
  // as the lane unit test checks. The start is taken at the rising edge, so it is compared
  // with busy in the low phase before it.
  always @* begin
    if (!clk) begin
      assume (!(start && reference.busy));
    end
    if (!reference.busy) begin
      assume (reference.setup == 0 && reference.fetch_pipe == 0 && !reference.reading);
      assume (reference.read_pipe == 0 && reference.write_pipe == 0);
    end
  end

  // Count the clock edges of the current pass, which the real gate lets through
  logic [3:0] age;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else if (start) begin
      age <= 4'd1;
    end else if (!reference.busy || reference.stream_last) begin
      age <= '0;
    end else if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  // Cut multipliers, bound by multiply_equal_16 and multiply_reset: equal operands at an edge
  // that clocks both copies give equal products, and a reset since a copy's last edge gives
  // zero products. The open gate clocks the mutant alone between passes.
  logic same_re;
  logic same_im;
  logic reference_cleared;
  logic mutant_cleared;

  always @(posedge clk) begin
    same_re <= reference.u_gate.u_cell.enable_latched && (mutant.u_re.a == reference.u_re.a)
               && (mutant.u_re.b == reference.u_re.b);
    same_im <= reference.u_gate.u_cell.enable_latched && (mutant.u_im.a == reference.u_im.a)
               && (mutant.u_im.b == reference.u_im.b);
  end

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_cleared <= 1'b1;
    end else begin
      reference_cleared <= 1'b0;
    end
  end

  always @(posedge mutant.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_cleared <= 1'b1;
    end else begin
      mutant_cleared <= 1'b0;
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
    if (reference_cleared) begin
      assume (reference.u_re.partial_high == 0 && reference.u_re.partial_low == 0);
      assume (reference.u_im.partial_high == 0 && reference.u_im.partial_low == 0);
    end
    if (mutant_cleared) begin
      assume (mutant.u_re.partial_high == 0 && mutant.u_re.partial_low == 0);
      assume (mutant.u_im.partial_high == 0 && mutant.u_im.partial_low == 0);
    end
  end

  // Lemmas proved alongside. They hold from the first step, and with no guard the prover
  // can use each equality as it stands.
  `define SAME(name) assert (mutant.name == reference.name)

  // Steps of a pass against its age
  localparam int DELAY = (mud_pkg::BINS_PER_CYCLE == 1) ? 7 : 6;

  always @* begin
    for (int step = 0; step < 4; step++) begin
      if (reference.setup[step]) begin
        assert (reference.busy && age == 4'(step + 1));
      end
    end
    if (reference.reading) begin
      assert (age >= 4'd5);
    end
    for (int stage = 0; stage < 4; stage++) begin
      if (reference.read_pipe[stage]) begin
        assert (age >= 4'(stage + 6));
      end
    end
    for (int stage = 0; stage < DELAY; stage++) begin
      if (reference.write_pipe[stage]) begin
        assert (age >= 4'(stage + 6));
      end
    end
    if (age != 0) begin
      assert (reference.busy);
    end
  end

  // Control, and what loads only on a start or a setup step, is equal in both copies
  always @* begin
    `SAME(setup);
    `SAME(busy);
    `SAME(reading);
    `SAME(read_word);
    `SAME(read_phase);
    `SAME(read_pipe);
    `SAME(fetch_pipe);
    `SAME(write_pipe);
    `SAME(write_word);
    `SAME(source_b);
    `SAME(is_matched);
    `SAME(position);
    `SAME(residue);
    `SAME(fine_center);
    `SAME(center);
    `SAME(center_bin);
    `SAME(delta);
    `SAME(p_re);
    `SAME(p_im);
  end

  // Stages that load on every gated edge are equal once the pass has refilled them
  always @* begin
    if (reference.busy) begin
      for (int stage = 0; stage < 4; stage++) begin
        if (age >= 4'(stage + 1)) begin
          `SAME(tap_pipe[stage][0]);
          `SAME(tap_pipe[stage][1]);
        end
      end
      if (age >= 4'd5) begin
        `SAME(gain);
        `SAME(chosen_1);
      end
      if (age >= 4'd6) begin
        `SAME(chosen_2);
        `SAME(u_re.partial_high);
        `SAME(u_re.partial_low);
        `SAME(u_im.partial_high);
        `SAME(u_im.partial_low);
        assert (same_re || reference_cleared);
        assert (same_im || reference_cleared);
      end
    end
  end

  if (mud_pkg::BINS_PER_CYCLE == 1) begin : g_narrow
    always @* begin
      if (reference.busy) begin
        if (age >= 4'd1) begin
          `SAME(g_select_narrow.held_high);
          `SAME(g_lane[0].data_1);
        end
        if (age >= 4'd2) begin
          `SAME(g_lane[0].data_2);
        end
        if (age >= 4'd7) begin
          `SAME(element_result[0]);
        end
        if (age >= 4'd8) begin
          `SAME(g_write_narrow.low_result);
        end
      end
    end
  end else begin : g_wide
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      always @* begin
        if (reference.busy) begin
          if (age >= 4'd1) begin
            `SAME(g_lane[lane].data_1);
          end
          if (age >= 4'd2) begin
            `SAME(g_lane[lane].data_2);
          end
          if (age >= 4'd7) begin
            `SAME(element_result[lane]);
          end
        end
      end
    end
  end

endmodule
