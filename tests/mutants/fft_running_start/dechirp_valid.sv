// Dechirp returns a word a fixed delay after each read issue
module dechirp_valid (
  (* gclk *) input logic global_clock,
  input logic        rst_n,
  input logic        scan_en,
  input logic        start,
  input logic [1:0]  sf_code,
  input logic [19:0] frequency,
  input logic        issue,
  input logic        issue_high,
  input logic [63:0] window_rdata
);

  // Clock at half the solver's step, for the clock gate's latch
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // Hold reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  logic        word_valid;
  logic [63:0] word;

  lane_dechirp u_dechirp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .frequency(frequency),
    .issue(issue),
    .issue_high(issue_high),
    .window_rdata(window_rdata),
    .word_valid(word_valid),
    .word(word)
  );

  // Delay the issues as proof.sv does
  localparam int CHIRP_DELAY = mud_pkg::BINS_PER_CYCLE == 2 ? 5 : 6;

  logic [CHIRP_DELAY-1:0] chirp_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_pipe <= '0;
    end else begin
      chirp_pipe <= {chirp_pipe[CHIRP_DELAY-2:0], issue};
    end
  end

  always_comb begin
    if (started) begin
      assert (word_valid == chirp_pipe[CHIRP_DELAY-1]);
    end
  end

endmodule
