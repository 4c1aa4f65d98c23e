// Dechirp copies on the same inputs
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic [19:0] any_frequency,
  input logic        any_issue,
  input logic        any_issue_high,
  input logic [63:0] any_window_rdata
);

  localparam int LANES = mud_pkg::BINS_PER_CYCLE;
  localparam int CHIRP_DELAY = LANES == 2 ? 5 : 6;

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
  logic        issue;
  logic        issue_high;
  logic [63:0] window_rdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    start <= any_start;
    sf_code <= any_sf_code;
    frequency <= any_frequency;
    issue <= any_issue;
    issue_high <= any_issue_high;
    window_rdata <= any_window_rdata;
  end

  assign rst_n = rst_n_input & started;

  // Track each issue to its read data and to its word
  logic [CHIRP_DELAY-1:0] issue_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pipe <= '0;
    end else begin
      issue_pipe <= {issue_pipe[CHIRP_DELAY-2:0], issue};
    end
  end

  logic        first_valid;
  logic [63:0] first_word;
  logic        second_valid;
  logic [63:0] second_word;

  lane_dechirp first (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .frequency(frequency),
    .issue(issue),
    .issue_high(issue_high),
    .window_rdata(window_rdata),
    .word_valid(first_valid),
    .word(first_word)
  );

  lane_dechirp second (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .frequency(frequency),
    .issue(issue),
    .issue_high(issue_high),
    .window_rdata(window_rdata),
    .word_valid(second_valid),
    .word(second_word)
  );

  // Bind the cut multipliers by the contract: equal operands at the last edge give equal
  // products, and a reset since the last edge gives zero products
  logic cleared;

  always @(posedge first.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b1;
    end else begin
      cleared <= 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_contract
    logic same_i;
    logic same_q;

    always @(posedge first.gated_clk) begin
      same_i <= second.g_lane[lane].sample_i == first.g_lane[lane].sample_i &&
                second.g_lane[lane].ref_cos == first.g_lane[lane].ref_cos &&
                second.g_lane[lane].ref_sin == first.g_lane[lane].ref_sin;
      same_q <= second.g_lane[lane].sample_q == first.g_lane[lane].sample_q &&
                second.g_lane[lane].ref_cos == first.g_lane[lane].ref_cos &&
                second.g_lane[lane].ref_sin == first.g_lane[lane].ref_sin;
    end

    always @* begin
      if (same_i) begin
        assume (second.g_lane[lane].ic_high == first.g_lane[lane].ic_high);
        assume (second.g_lane[lane].ic_low == first.g_lane[lane].ic_low);
        assume (second.g_lane[lane].is_high == first.g_lane[lane].is_high);
        assume (second.g_lane[lane].is_low == first.g_lane[lane].is_low);
      end
      if (same_q) begin
        assume (second.g_lane[lane].qs_high == first.g_lane[lane].qs_high);
        assume (second.g_lane[lane].qs_low == first.g_lane[lane].qs_low);
        assume (second.g_lane[lane].qc_high == first.g_lane[lane].qc_high);
        assume (second.g_lane[lane].qc_low == first.g_lane[lane].qc_low);
      end
      if (cleared) begin
        assume (first.g_lane[lane].ic_high == 0 && first.g_lane[lane].ic_low == 0);
        assume (first.g_lane[lane].is_high == 0 && first.g_lane[lane].is_low == 0);
        assume (first.g_lane[lane].qs_high == 0 && first.g_lane[lane].qs_low == 0);
        assume (first.g_lane[lane].qc_high == 0 && first.g_lane[lane].qc_low == 0);
        assume (second.g_lane[lane].ic_high == 0 && second.g_lane[lane].ic_low == 0);
        assume (second.g_lane[lane].is_high == 0 && second.g_lane[lane].is_low == 0);
        assume (second.g_lane[lane].qs_high == 0 && second.g_lane[lane].qs_low == 0);
        assume (second.g_lane[lane].qc_high == 0 && second.g_lane[lane].qc_low == 0);
      end
    end
  end

  // Lemmas proved alongside: every register and product is equal in both copies
  `define SAME(name) assert (second.name == first.name)

  always @* begin
    assert (first.valid_pipe[CHIRP_DELAY-1:0] == issue_pipe);
    `SAME(valid_pipe);
    `SAME(u_gate.u_cell.enable_latched);
    `SAME(phase_even);
    `SAME(phase_odd);
    `SAME(step_even);
    `SAME(step_odd);
    `SAME(step_increment);
    `SAME(half_offset);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lemma
    always @* begin
      `SAME(g_lane[lane].index);
      `SAME(g_lane[lane].u_sine.cosine);
      `SAME(g_lane[lane].u_sine.sine);
      `SAME(g_lane[lane].u_sine.cosine_address);
      `SAME(g_lane[lane].u_sine.cosine_negate);
      `SAME(g_lane[lane].u_sine.sine_address);
      `SAME(g_lane[lane].u_sine.sine_negate);
      assert ((g_contract[lane].same_i && g_contract[lane].same_q) || cleared);
      `SAME(result_re[lane]);
      `SAME(result_im[lane]);
    end
  end

  // Compare both outputs in every step after the first reset
  always @* begin
    if (started) begin
      assert (second_valid == first_valid);
      assert (second_word == first_word);
    end
  end

endmodule
