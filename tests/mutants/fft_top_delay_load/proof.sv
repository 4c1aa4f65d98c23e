// Gated edges ahead of the FFT's first result
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic [19:0] any_frequency,
  input logic [63:0] any_window_rdata,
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
  logic [19:0] frequency;
  logic [63:0] window_rdata;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    start <= any_start;
    sf_code <= any_sf_code;
    frequency <= any_frequency;
    window_rdata <= any_window_rdata;
    a_rdata <= any_a_rdata;
    b_rdata <= any_b_rdata;
  end

  assign rst_n = rst_n_input & started;

  logic        word_valid;
  logic [63:0] word;
  logic        chirp_issue;
  logic        chirp_high;

  lane_dechirp reference_dechirp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .frequency(frequency),
    .issue(chirp_issue),
    .issue_high(chirp_high),
    .window_rdata(window_rdata),
    .word_valid(word_valid),
    .word(word)
  );

  lane_fft reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .chirp_valid(word_valid),
    .chirp_word(word),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .chirp_issue(chirp_issue),
    .chirp_high(chirp_high),
    .window_en(),
    .window_addr(),
    .window_read_done(),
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

  // Count the FFT's gated edges since reset, up to the depth of the top-half delay
  localparam int STAGES = (mud_pkg::BINS_PER_CYCLE == 1) ? 3 : 2;

  logic [STAGES-1:0] loaded;

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
    end else begin
      loaded <= {loaded[STAGES-2:0], 1'b1};
    end
  end

  // Collect a result only once the delay has been clocked through since reset
  always @* begin
    if (reference.result_valid) begin
      assert (loaded[STAGES-1]);
    end
  end

endmodule
