// Clearing of read_word ahead of its use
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
    .a_en(),
    .a_write(),
    .a_addr(),
    .a_wdata(),
    .b_en(),
    .b_write(),
    .b_addr(),
    .b_wdata(),
    .stream_valid(),
    .stream_last(),
    .stream_addr(),
    .stream_data()
  );

  // Mark read_word cleared since reset, and its taps carried down the pipe to the results
  localparam bit NARROW = (mud_pkg::BINS_PER_CYCLE == 1);

  logic       word_ready;
  logic [3:0] tap_ready;
  logic [1:0] chosen_ready;
  logic       gain_ready;
  logic       product_ready;
  logic       result_ready;
  logic       low_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
    end else if (reference.setup[3]) begin
      word_ready <= 1'b1;
    end
  end

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_ready <= '0;
      chosen_ready <= '0;
      gain_ready <= 1'b0;
      product_ready <= 1'b0;
      result_ready <= 1'b0;
      low_ready <= 1'b0;
    end else begin
      tap_ready <= {tap_ready[2:0], word_ready};
      chosen_ready <= {chosen_ready[0], tap_ready[2]};
      gain_ready <= (NARROW && reference.read_pipe[3]) ? tap_ready[3] : tap_ready[2];
      product_ready <= gain_ready;
      result_ready <= product_ready && (NARROW || chosen_ready[1]);
      low_ready <= result_ready;
    end
  end

  // Read only a cleared read_word, and write only results of the marked taps
  always @* begin
    if (reference.reading) begin
      assert (word_ready);
    end
    if (reference.write_now) begin
      assert (result_ready);
      assert (low_ready || !NARROW);
    end
  end

endmodule
